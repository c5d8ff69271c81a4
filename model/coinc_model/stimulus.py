"""Stimulus generator"""

import random
from dataclasses import dataclass

from .engine import SECTORS, seed_partners
from .formats import Single

BIN_SECONDS = 5e-9
TRUE_PAIR_SPREAD = 38


@dataclass
class Injected:
    seed: Single
    partners: tuple
    kind: str


def searched_pairs(sectors):
    chosen = set(sectors)
    return [(s, p) for s in sorted(chosen) for p in seed_partners(s) if p in chosen]


def unsearched_pairs(sectors):
    searched = {frozenset(pair) for pair in searched_pairs(sectors)}
    chosen = sorted(set(sectors))
    return [(a, b) for i, a in enumerate(chosen) for b in chosen[i + 1:] if frozenset((a, b)) not in searched]


OPTIONS = {"cluster_rate", "tie_rate", "pair_dt", "delayed_pair_fraction", "unsearched_fraction",
           "hot_fraction", "energy_inside", "energy_outside_fraction"}


class Generator:
    def __init__(self, case):
        self.case = case
        self.options = case.get("stimulus", {})
        unknown = set(self.options) - OPTIONS
        if unknown:
            raise ValueError(f"unknown stimulus settings {sorted(unknown)}")
        self.rng = random.Random(case["seed"])
        self.start = case["traffic_start_bin"]
        self.end = case["traffic_end_bin"]
        self.sectors = sorted(set(case["sectors"]))
        self.seconds = (self.end - self.start) * BIN_SECONDS
        self.offsets = {}
        self.hot = {s: [] for s in range(SECTORS)}

    def set_corrections(self, correction):
        for (sector, crystal), (offset, _, _) in correction.items():
            self.offsets[(sector, crystal)] = offset
            self.hot[sector].append(crystal)

    def crystal(self, sector):
        hot = self.hot[sector]
        if hot and self.rng.random() < self.options.get("hot_fraction", 0.5):
            return self.rng.choice(hot)
        return self.rng.randrange(512)

    def energy(self):
        low, high = self.options.get("energy_inside", [300, 700])
        if self.rng.random() < self.options.get("energy_outside_fraction", 0.05):
            value = self.rng.randrange(1024)
        else:
            value = self.rng.randint(low, high)
        return value << 2 | self.rng.randrange(4)

    def single(self, sector, stamp, crystal=None):
        crystal = self.crystal(sector) if crystal is None else crystal
        return Single(sector, stamp // 128, stamp % 128, crystal, self.energy(), self.rng.randrange(8))

    def raw_stamp(self, sector, crystal, corrected):
        return corrected - self.offsets.get((sector, crystal), 0)

    def corrected_stamp(self, single):
        return single.time * 128 + single.fine + self.offsets.get((single.sector, single.crystal), 0)

    def uniform_stamp(self, margin=0):
        return self.rng.randrange((self.start + margin) * 128, (self.end - margin) * 128)

    def poisson_times(self, rate):
        stamps, elapsed = [], 0.0
        if rate <= 0:
            return stamps
        while True:
            elapsed += self.rng.expovariate(rate)
            if elapsed >= self.seconds:
                return stamps
            stamps.append(self.start * 128 + int(elapsed / BIN_SECONDS * 128))

    def partner(self, seed, partner_sector, dt):
        # place the partner at the wanted corrected time difference
        crystal = self.crystal(partner_sector)
        corrected = self.corrected_stamp(seed) + dt
        return self.single(partner_sector, self.raw_stamp(partner_sector, crystal, corrected), crystal)

    def pair_dt(self):
        choices = self.options.get("pair_dt")
        if choices:
            return self.rng.choice(choices)
        return self.rng.randint(-TRUE_PAIR_SPREAD, TRUE_PAIR_SPREAD)

    def injected(self):
        events = []
        searched = searched_pairs(self.sectors)
        unsearched = unsearched_pairs(self.sectors)
        delayed_fraction = self.options.get("delayed_pair_fraction", 0.0)
        delayed_offset = self.case.get("config", {}).get("delayed_offset", 40)
        margin = delayed_offset + 4

        # true pairs, a few between sectors that are never searched
        for _ in self.poisson_times(self.case.get("true_pair_rate", 0.0)):
            if unsearched and self.rng.random() < self.options.get("unsearched_fraction", 0.1):
                seed_sector, partner_sector = self.rng.choice(unsearched)
            elif searched:
                seed_sector, partner_sector = self.rng.choice(searched)
            else:
                continue
            seed = self.single(seed_sector, self.uniform_stamp(margin))
            dt = self.pair_dt()
            kind = "true"
            if self.rng.random() < delayed_fraction:
                dt -= delayed_offset * 128
                kind = "delayed"
            events.append(Injected(seed, (self.partner(seed, partner_sector, dt),), kind))

        # clusters of two or three partners around one seed
        for _ in self.poisson_times(self.options.get("cluster_rate", 0.0)):
            if not searched:
                break
            seed_sector, partner_sector = self.rng.choice(searched)
            seed = self.single(seed_sector, self.uniform_stamp(margin))
            count = self.rng.choice((2, 2, 3))
            partners = tuple(self.partner(seed, partner_sector, self.pair_dt()) for _ in range(count))
            events.append(Injected(seed, partners, "cluster"))

        # three singles in one partner bin, some with equal fine times
        for _ in self.poisson_times(self.options.get("tie_rate", 0.0)):
            if not searched:
                break
            seed_sector, partner_sector = self.rng.choice(searched)
            seed = self.single(seed_sector, self.uniform_stamp(margin))
            base = self.corrected_stamp(seed) + self.pair_dt()
            fines = [base % 128] * 2 + [self.rng.randrange(128)]
            crystal = self.crystal(partner_sector)
            partners = []
            for number, fine in enumerate(fines):
                chosen = crystal if number < 2 and self.rng.random() < 0.5 else self.crystal(partner_sector)
                corrected = base - base % 128 + fine
                partners.append(self.single(partner_sector, self.raw_stamp(partner_sector, chosen, corrected), chosen))
            events.append(Injected(seed, tuple(partners), "tie"))
        return events

    def generate(self, quiet=()):
        events = self.injected()
        extra = [0.0] * SECTORS
        for event in events:
            for single in (event.seed, *event.partners):
                extra[single.sector] += 1 / self.seconds

        # random singles fill each sector up to its rate
        singles = [s for event in events for s in (event.seed, *event.partners)]
        rate = self.case.get("singles_rate", 0.0)
        for sector in self.sectors:
            for stamp in self.poisson_times(max(0.0, rate - extra[sector])):
                singles.append(self.single(sector, stamp))

        # keep the quiet spans and the traffic window free
        singles = [s for s in singles if self.start <= s.time < self.end
                   and not any(s.sector == sector and low <= s.time < high for sector, low, high in quiet)]
        singles.sort(key=lambda s: (s.time, s.fine, s.sector, s.crystal, s.energy, s.doi))
        return singles, events

