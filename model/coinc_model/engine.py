"""Coincidence engine"""

from collections import Counter, defaultdict
from dataclasses import dataclass, field

from .formats import Pair, pair_word
from .rates import count_accepted

SECTORS = 16
SLICE_BINS = 20
C = 30
W_MAX = 10
D_MIN = 4
D_MAX = 120
W_LIMIT = 64
DEFAULT_CORRECTION = (0, 0, 1023)


def search_lanes():
    lanes = [(s, (s + 7) % SECTORS) for s in range(SECTORS)]
    lanes += [(s, s + 8) for s in range(8)]
    return lanes


def seed_partners(sector):
    partners = [(sector + 7) % SECTORS]
    if sector < 8:
        partners.append(sector + 8)
    return partners


def _check(name, value, low, high):
    if isinstance(value, bool) or not isinstance(value, int) or not low <= value <= high:
        raise ValueError(f"{name} = {value!r} outside {low} to {high}")


@dataclass
class Config:
    prompt_window: int = 64
    delayed_offset: int = 40
    delayed_enable: bool = True
    energy_sum_low: int = 0
    energy_sum_high: int = 127
    module_mask: int = (1 << 64) - 1
    policy: int = 0
    correction: dict = field(default_factory=dict)

    def validate(self):
        _check("prompt_window", self.prompt_window, 0, W_LIMIT)
        _check("delayed_offset", self.delayed_offset, D_MIN, D_MAX)
        if not isinstance(self.delayed_enable, (bool, int)) or self.delayed_enable not in (0, 1):
            raise ValueError(f"delayed_enable = {self.delayed_enable!r} is not a bit")
        _check("energy_sum_low", self.energy_sum_low, 0, 127)
        _check("energy_sum_high", self.energy_sum_high, 0, 127)
        if self.energy_sum_low > self.energy_sum_high:
            raise ValueError(f"energy_sum_low {self.energy_sum_low} above energy_sum_high {self.energy_sum_high}")
        _check("module_mask", self.module_mask, 0, (1 << 64) - 1)
        _check("policy", self.policy, 0, 2)
        for key, value in self.correction.items():
            if not isinstance(key, tuple) or len(key) != 2:
                raise ValueError(f"correction key {key!r} is not (sector, crystal)")
            _check("correction sector", key[0], 0, SECTORS - 1)
            _check("correction crystal", key[1], 0, 511)
            if len(value) != 3:
                raise ValueError(f"correction {key} is not (offset, energy_low, energy_high)")
            _check("correction offset", value[0], -256, 255)
            _check("correction energy_low", value[1], 0, 1023)
            _check("correction energy_high", value[2], 0, 1023)

    def correction_for(self, sector, crystal):
        return self.correction.get((sector, crystal), DEFAULT_CORRECTION)


@dataclass
class Result:
    pairs: dict
    counters: dict
    stores: list
    rates: object = None


@dataclass(frozen=True)
class Corrected:
    single: object
    sector: int
    bin: int
    fine: int
    energy_code: int

    @property
    def key(self):
        s = self.single
        return (self.fine, s.crystal, s.doi, self.energy_code)

    @property
    def slice(self):
        return self.bin // SLICE_BINS


def correct(single, config):
    """Return (status, Corrected) with status 'ok', 'energy' or 'late'."""
    offset, low, high = config.correction_for(single.sector, single.crystal)
    if not low <= single.energy >> 2 <= high:
        return "energy", None

    # the coarse extension returns the front end's own bin count, every single arrives within C slices
    stamp = single.time * 128 + single.fine + offset
    if stamp < 0:
        return "late", None
    return "ok", Corrected(single, single.sector, stamp >> 7, stamp & 127, single.energy >> 6)


def book(corrected_singles):
    """Bin contents and overflow drops of one sector's accepted singles."""
    bins = defaultdict(list)
    for item in corrected_singles:
        bins[item.bin].append(item)
    store, dropped = {}, 0
    for number, items in bins.items():
        items.sort(key=lambda item: item.key)
        store[number] = tuple(items[:2])
        dropped += max(0, len(items) - 2)
    return store, dropped


def read_bins(bin_number, fine):
    return (bin_number - 1, bin_number) if fine < 64 else (bin_number, bin_number + 1)


def candidates(seed, partner_store, reference, config):
    found = []
    base = reference * 128 + seed.fine
    seed_module = (seed.single.crystal >> 6) * 8
    for position, number in enumerate(read_bins(reference, seed.fine)):
        for slot, partner in enumerate(partner_store.get(number, ())):
            dt = number * 128 + partner.fine - base
            if abs(dt) > config.prompt_window:
                continue
            if not config.energy_sum_low <= seed.energy_code + partner.energy_code <= config.energy_sum_high:
                continue
            if not config.module_mask >> (seed_module + (partner.single.crystal >> 6)) & 1:
                continue
            found.append((dt, partner, (position, slot)))
    return found


def resolve(found, policy):
    """Return ([(dt, partner, multiple)], rejected)."""
    multiple = len(found) > 1
    if policy == 0:
        return [(dt, partner, multiple) for dt, partner, _ in found], False
    if policy == 1:
        if multiple:
            return [], True
        return [(dt, partner, False) for dt, partner, _ in found], False
    if not found:
        return [], False
    dt, partner, _ = min(found, key=lambda c: (abs(c[0]), c[0], c[1].single.crystal, c[1].single.doi, c[2]))
    return [(dt, partner, multiple)], False


def process(singles, config, seed_drops=()):
    """Pairs, counters, bins and rates of the singles.

    seed_drops holds (partner sector, index into singles) for every search
    that the seed service drops. Such a search makes no read.
    """
    config.validate()
    counters = {
        "singles_accepted": [0] * SECTORS,
        "energy_rejects": [0] * SECTORS,
        "late_singles": [0] * SECTORS,
        "overflow_drops": [0] * SECTORS,
        "clusters_rejected": 0,
        "pairs_prompt": 0,
        "pairs_delayed": 0,
        "seed_drops": 0,
    }

    # correct and count
    accepted = [[] for _ in range(SECTORS)]
    indices = [[] for _ in range(SECTORS)]
    for index, single in enumerate(singles):
        status, item = correct(single, config)
        if status == "energy":
            counters["energy_rejects"][single.sector] += 1
        elif status == "late":
            counters["late_singles"][single.sector] += 1
        else:
            counters["singles_accepted"][single.sector] += 1
            accepted[single.sector].append(item)
            indices[single.sector].append(index)

    # book every sector
    stores = []
    for sector in range(SECTORS):
        store, dropped = book(accepted[sector])
        stores.append(store)
        counters["overflow_drops"][sector] = dropped

    # search every seed in each of its lanes
    dropped = set(seed_drops)
    counters["seed_drops"] = len(dropped)
    pairs = defaultdict(Counter)
    windows = [(False, 0)]
    if config.delayed_enable:
        windows.append((True, config.delayed_offset))
    for sector in range(SECTORS):
        for partner_sector in seed_partners(sector):
            partner_store = stores[partner_sector]
            for seed, index in zip(accepted[sector], indices[sector]):
                if (partner_sector, index) in dropped:
                    continue
                for delayed, offset in windows:
                    found = candidates(seed, partner_store, seed.bin - offset, config)
                    if not found:
                        continue
                    chosen, rejected = resolve(found, config.policy)
                    counters["clusters_rejected"] += rejected
                    for dt, partner, multiple in chosen:
                        pair = Pair(sector, partner_sector, seed.single.crystal, partner.single.crystal,
                                    seed.single.doi, partner.single.doi, dt, delayed, multiple, seed.slice)
                        pairs[seed.slice][pair_word(pair)] += 1
                        counters["pairs_delayed" if delayed else "pairs_prompt"] += 1

    rates = count_accepted(item.single for items in accepted for item in items)
    kept = [{number: tuple(item.single for item in items) for number, items in store.items()} for store in stores]
    return Result(pairs=dict(pairs), counters=counters, stores=kept, rates=rates)
