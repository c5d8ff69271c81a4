# Correction, booking, search and multiples

import itertools
from collections import Counter

import pytest

from coinc_model import formats
from engine_helpers import all_words, expected_word, make_single, partner_at, run

SEED, PARTNER = 0, 7
BIN = 1000


# Seed rule
def seeds_of(a, b):
    """Return the seed sector of the pair a, b, or None for a pair that is never searched."""
    if (b - a) % 16 == 7 or ((b - a) % 16 == 8 and a < 8):
        return a
    if (a - b) % 16 == 7 or ((a - b) % 16 == 8 and b < 8):
        return b
    return None


def test_seed_rule_table():
    searched = {(s, (s + 7) % 16) for s in range(16)} | {(s, s + 8) for s in range(8)}
    assert len(searched) == 24
    found = {(seeds_of(a, b), b if seeds_of(a, b) == a else a)
             for a, b in itertools.combinations(range(16), 2) if seeds_of(a, b) is not None}
    assert found == searched
    differences = {min((b - a) % 16, (a - b) % 16) for a, b in found}
    assert differences == {7, 8}


def test_every_sector_pair_found_once():
    singles = []
    expected = Counter()
    for index, (a, b) in enumerate(itertools.combinations(range(16), 2)):
        time = 1000 + 300 * index
        first = make_single(a, time, 10, crystal=100 + a, doi=a % 8)
        second = make_single(b, time, 20, crystal=200 + b, doi=b % 8)
        singles += [first, second]
        seed = seeds_of(a, b)
        if seed == a:
            expected[expected_word(first, second, time, 10)] += 1
        elif seed == b:
            expected[expected_word(second, first, time, -10)] += 1
    result = run(singles)
    assert sum(expected.values()) == 24
    assert all_words(result) == expected
    assert result.counters["pairs_prompt"] == 24
    assert result.counters["pairs_delayed"] == 0


def test_seed_searches_each_of_its_lanes():
    seed = make_single(3, BIN, 50, crystal=1)
    plus_seven = make_single(10, BIN, 60, crystal=2)
    plus_eight = make_single(11, BIN, 40, crystal=3)
    plus_nine = make_single(12, BIN, 55, crystal=4)
    result = run([seed, plus_seven, plus_eight, plus_nine])
    assert all_words(result) == Counter({
        expected_word(seed, plus_seven, BIN, 10): 1,
        expected_word(seed, plus_eight, BIN, -10): 1,
        expected_word(plus_nine, seed, BIN, -5): 1,
    })


# Prompt window and bin choice
WINDOW_CASES = [
    (64, 63, -64, True), (64, 63, -65, False), (64, 63, 64, True), (64, 63, 65, False),
    (64, 64, -64, True), (64, 64, -65, False), (64, 64, 64, True), (64, 64, 65, False),
    (64, 0, -64, True), (64, 0, -65, False), (64, 0, 64, True), (64, 0, 65, False),
    (64, 127, -64, True), (64, 127, -65, False), (64, 127, 64, True), (64, 127, 65, False),
    (10, 50, 10, True), (10, 50, 11, False), (10, 50, -10, True), (10, 50, -11, False),
    (0, 50, 0, True), (0, 50, 1, False), (0, 50, -1, False),
    (10, 5, -10, True), (10, 122, 10, True),
]


@pytest.mark.parametrize("window, fine, dt, found", WINDOW_CASES)
def test_prompt_window(window, fine, dt, found):
    seed = make_single(SEED, BIN, fine, crystal=3)
    partner = partner_at(PARTNER, BIN * 128 + fine + dt, crystal=4)
    result = run([seed, partner], prompt_window=window)
    expected = Counter({expected_word(seed, partner, BIN, dt): 1}) if found else Counter()
    assert all_words(result) == expected


def test_prompt_pair_slice_key():
    seed = make_single(SEED, 1019, 100)
    partner = make_single(PARTNER, 1020, 10)
    result = run([seed, partner])
    assert set(result.pairs) == {50}
    assert result.pairs[50] == Counter({expected_word(seed, partner, 1019, 38): 1})


# Delayed window
DELAYED_CASES = [
    (0, 10, True), (0, -64, True), (0, -65, False), (0, 64, True), (0, 65, False),
    (100, 64, True), (100, 65, False), (100, -64, True), (100, -65, False),
    (63, -64, True), (64, 64, True),
]


@pytest.mark.parametrize("fine, dt, found", DELAYED_CASES)
def test_delayed_window(fine, dt, found):
    offset = 40
    seed = make_single(SEED, BIN, fine, crystal=8)
    partner = partner_at(PARTNER, (BIN - offset) * 128 + fine + dt, crystal=9)
    result = run([seed, partner], delayed_offset=offset)
    if found:
        assert result.pairs == {50: Counter({expected_word(seed, partner, BIN, dt, delayed=True): 1})}
        assert (result.counters["pairs_prompt"], result.counters["pairs_delayed"]) == (0, 1)
    else:
        assert all_words(result) == Counter()


def test_delayed_window_narrow_and_disabled():
    seed = make_single(SEED, BIN, 30)
    near = partner_at(PARTNER, (BIN - 40) * 128 + 30 + 5, crystal=1)
    far = partner_at(PARTNER, (BIN - 40) * 128 + 30 - 6, crystal=2)
    result = run([seed, near, far], prompt_window=5)
    assert all_words(result) == Counter({expected_word(seed, near, BIN, 5, delayed=True): 1})
    assert all_words(run([seed, near, far], prompt_window=5, delayed_enable=False)) == Counter()


def test_prompt_and_delayed_from_one_seed():
    seed = make_single(SEED, BIN, 30)
    prompt = partner_at(PARTNER, BIN * 128 + 40, crystal=1)
    delayed = partner_at(PARTNER, (BIN - 100) * 128 + 20, crystal=2)
    result = run([seed, prompt, delayed], delayed_offset=100)
    assert all_words(result) == Counter({
        expected_word(seed, prompt, BIN, 10): 1,
        expected_word(seed, delayed, BIN, -10, delayed=True): 1,
    })


# Crystal correction
def test_positive_offset_crosses_bin():
    seed = make_single(SEED, BIN, 100, crystal=5)
    partner = make_single(PARTNER, BIN + 1, 2)
    result = run([seed, partner], correction={(SEED, 5): (30, 0, 1023)})
    assert result.stores[SEED] == {BIN + 1: (seed,)}
    assert all_words(result) == Counter({expected_word(seed, partner, BIN + 1, 0): 1})


def test_negative_offset_crosses_bin():
    seed = make_single(SEED, BIN, 10, crystal=6)
    partner = make_single(PARTNER, BIN - 1, 118)
    result = run([seed, partner], correction={(SEED, 6): (-20, 0, 1023)})
    assert result.stores[SEED] == {BIN - 1: (seed,)}
    assert all_words(result) == Counter({expected_word(seed, partner, BIN - 1, 0): 1})


def test_offset_moves_seed_into_next_slice():
    seed = make_single(SEED, 1019, 120, crystal=7)
    partner = make_single(PARTNER, 1020, 2)
    result = run([seed, partner], correction={(SEED, 7): (10, 0, 1023)})
    assert result.pairs == {51: Counter({expected_word(seed, partner, 1020, 0): 1})}


def test_partner_offset():
    seed = make_single(SEED, BIN, 0)
    partner = make_single(PARTNER, BIN, 0, crystal=9)
    result = run([seed, partner], correction={(PARTNER, 9): (-1, 0, 1023)})
    assert result.stores[PARTNER] == {BIN - 1: (partner,)}
    assert all_words(result) == Counter({expected_word(seed, partner, BIN, -1): 1})


@pytest.mark.parametrize("fine, offset, corrected_bin", [(0, -256, BIN - 2), (127, 255, BIN + 2), (0, -1, BIN - 1), (127, 1, BIN + 1)])
def test_offset_extremes(fine, offset, corrected_bin):
    single = make_single(SEED, BIN, fine, crystal=11)
    result = run([single], correction={(SEED, 11): (offset, 0, 1023)})
    assert result.stores[SEED] == {corrected_bin: (single,)}


def test_negative_corrected_time_is_late():
    single = make_single(PARTNER, 0, 0, crystal=2)
    seed = make_single(SEED, 0, 0)
    result = run([single, seed], correction={(PARTNER, 2): (-1, 0, 1023)})
    assert result.counters["late_singles"][PARTNER] == 1
    assert result.stores[PARTNER] == {}
    assert all_words(result) == Counter()


# Energy window
@pytest.mark.parametrize("energy, accepted", [(400, True), (399, False), (803, True), (804, False), (600, True)])
def test_energy_window_inclusive(energy, accepted):
    seed = make_single(SEED, BIN, 10)
    partner = make_single(PARTNER, BIN, 20, crystal=12, energy=energy)
    result = run([seed, partner], correction={(PARTNER, 12): (0, 100, 200)})
    assert result.counters["energy_rejects"][PARTNER] == (0 if accepted else 1)
    assert result.counters["singles_accepted"][PARTNER] == (1 if accepted else 0)
    assert (result.stores[PARTNER] == {BIN: (partner,)}) == accepted
    assert (len(all_words(result)) == 1) == accepted


def test_energy_window_on_seed():
    seed = make_single(SEED, BIN, 10, crystal=1, energy=0xFFF)
    partner = make_single(PARTNER, BIN, 20)
    result = run([seed, partner], correction={(SEED, 1): (0, 0, 1022)})
    assert result.counters["energy_rejects"] == [1] + [0] * 15
    assert all_words(result) == Counter()


def test_default_energy_window_accepts_everything():
    singles = [make_single(SEED, BIN, 10, energy=0), make_single(PARTNER, BIN, 20, energy=0xFFF)]
    result = run(singles)
    assert result.counters["energy_rejects"] == [0] * 16
    assert len(all_words(result)) == 1


# Energy code and energy sum
@pytest.mark.parametrize("low, high, found", [(63, 63, True), (64, 127, False), (0, 62, False), (0, 127, True)])
def test_energy_sum_uses_energy_code(low, high, found):
    # Energy 0x7C0 has code 31 and 0x83F code 32.
    seed = make_single(SEED, BIN, 10, energy=0x7C0)
    partner = make_single(PARTNER, BIN, 20, energy=0x83F)
    result = run([seed, partner], energy_sum_low=low, energy_sum_high=high)
    assert (len(all_words(result)) == 1) == found


@pytest.mark.parametrize("seed_energy, partner_energy, total", [(0x03F, 0x000, 0), (0x040, 0x000, 1), (0xFFF, 0xFFF, 126), (0xFFF, 0x03F, 63)])
def test_energy_sum_bounds(seed_energy, partner_energy, total):
    seed = make_single(SEED, BIN, 10, energy=seed_energy)
    partner = make_single(PARTNER, BIN, 20, energy=partner_energy)
    assert len(all_words(run([seed, partner], energy_sum_low=total, energy_sum_high=total))) == 1
    if total < 127:
        assert not all_words(run([seed, partner], energy_sum_low=total + 1, energy_sum_high=127))
    if total > 0:
        assert not all_words(run([seed, partner], energy_sum_low=0, energy_sum_high=total - 1))


# Module mask
@pytest.mark.parametrize("mask, found", [(1 << 23, True), (((1 << 64) - 1) ^ 1 << 23, False), (1 << 58, False)])
def test_module_mask(mask, found):
    # Seed module 2 and partner module 7 select bit 23.
    seed = make_single(SEED, BIN, 10, crystal=130)
    partner = make_single(PARTNER, BIN, 20, crystal=450)
    delayed = make_single(PARTNER, BIN - 40, 20, crystal=451)
    words = all_words(run([seed, partner, delayed], module_mask=mask))
    expected = Counter({expected_word(seed, partner, BIN, 10): 1,
                        expected_word(seed, delayed, BIN, 10, delayed=True): 1})
    assert words == (expected if found else Counter())


# Booking
def test_booking_keeps_two_smallest_fine():
    singles = [make_single(PARTNER, BIN, fine, crystal=fine) for fine in (50, 10, 30)]
    result = run(singles)
    assert result.stores[PARTNER] == {BIN: (singles[1], singles[2])}
    assert result.counters["overflow_drops"] == [0] * 7 + [1] + [0] * 8


@pytest.mark.parametrize("fields, order", [
    ([dict(crystal=5), dict(crystal=3), dict(crystal=4)], (1, 2)),
    ([dict(crystal=4, doi=2), dict(crystal=4, doi=1), dict(crystal=4, doi=3)], (1, 0)),
    ([dict(crystal=4, doi=1, energy=0x140), dict(crystal=4, doi=1, energy=0x0C0), dict(crystal=4, doi=1, energy=0x100)], (1, 2)),
    ([dict(crystal=300), dict(crystal=2, doi=7), dict(crystal=2, doi=6, energy=0xFFF)], (2, 1)),
])
def test_booking_ties(fields, order):
    singles = [make_single(PARTNER, BIN, 10, **values) for values in fields]
    for permutation in itertools.permutations(singles):
        result = run(permutation)
        assert result.stores[PARTNER] == {BIN: tuple(singles[index] for index in order)}
        assert result.counters["overflow_drops"][PARTNER] == 1


def test_booking_sorts_by_corrected_fine():
    early = make_single(PARTNER, BIN, 100, crystal=50)
    middle = make_single(PARTNER, BIN, 20, crystal=51)
    late = make_single(PARTNER, BIN, 30, crystal=52)
    result = run([middle, late, early], correction={(PARTNER, 50): (-90, 0, 1023)})
    assert result.stores[PARTNER] == {BIN: (early, middle)}


def test_booking_counts_every_overflow():
    singles = [make_single(PARTNER, BIN, fine, crystal=fine) for fine in (9, 8, 7, 6)]
    neighbour = make_single(PARTNER, BIN + 1, 0)
    result = run(singles + [neighbour])
    assert result.stores[PARTNER] == {BIN: (singles[3], singles[2]), BIN + 1: (neighbour,)}
    assert result.counters["overflow_drops"][PARTNER] == 2
    assert result.counters["singles_accepted"][PARTNER] == 5


def test_overflowed_partner_is_not_found():
    seed = make_single(SEED, BIN, 64, crystal=1)
    partners = [make_single(PARTNER, BIN, fine, crystal=fine) for fine in (70, 50, 60)]
    result = run([seed] + partners)
    assert all_words(result) == Counter({
        expected_word(seed, partners[1], BIN, -14, multiple=True): 1,
        expected_word(seed, partners[2], BIN, -4, multiple=True): 1,
    })


def test_overflowed_seed_still_seeds():
    seeds = [make_single(SEED, BIN, fine, crystal=fine) for fine in (10, 20, 30)]
    partner = make_single(PARTNER, BIN, 25, crystal=99)
    result = run(seeds + [partner])
    assert result.counters["overflow_drops"][SEED] == 1
    assert all_words(result) == Counter({expected_word(seed, partner, BIN, 25 - seed.fine): 1 for seed in seeds})


# Multiples
CLUSTER_SEED = make_single(SEED, BIN, 0, crystal=1)
CLUSTER = [
    (make_single(PARTNER, BIN - 1, 100, crystal=20), -28),
    (make_single(PARTNER, BIN - 1, 120, crystal=21), -8),
    (make_single(PARTNER, BIN, 5, crystal=22), 5),
    (make_single(PARTNER, BIN, 40, crystal=23), 40),
]
BEST = {1: 0, 2: 1, 3: 2, 4: 2}


@pytest.mark.parametrize("size", [1, 2, 3, 4])
@pytest.mark.parametrize("policy", [0, 1, 2])
def test_multiples_policy(policy, size):
    members = CLUSTER[:size]
    result = run([CLUSTER_SEED] + [partner for partner, _ in members], policy=policy)
    multiple = size >= 2
    if policy == 0:
        expected = Counter({expected_word(CLUSTER_SEED, partner, BIN, dt, multiple=multiple): 1 for partner, dt in members})
    elif policy == 1:
        expected = Counter({expected_word(CLUSTER_SEED, members[0][0], BIN, members[0][1]): 1}) if size == 1 else Counter()
    else:
        partner, dt = members[BEST[size]]
        expected = Counter({expected_word(CLUSTER_SEED, partner, BIN, dt, multiple=multiple): 1})
    assert all_words(result) == expected
    assert result.counters["clusters_rejected"] == (1 if policy == 1 and size >= 2 else 0)
    assert result.counters["pairs_prompt"] == sum(expected.values())


def expected_multiple_word(partner, dt):
    return expected_word(CLUSTER_SEED, partner, BIN, dt, multiple=True)


@pytest.mark.parametrize("partners, winner", [
    # Equal |dt| goes to the negative dt, whatever the crystals.
    ([(BIN - 1, 120, 30, 0), (BIN, 8, 10, 0)], 0),
    # Equal dt goes to the smaller partner crystal.
    ([(BIN, 8, 30, 0), (BIN, 8, 10, 5)], 1),
    # Equal crystal goes to the smaller doi.
    ([(BIN, 8, 10, 5), (BIN, 8, 10, 2)], 1),
    ([(BIN - 1, 120, 41, 0), (BIN - 1, 120, 40, 3), (BIN, 8, 1, 0), (BIN, 8, 2, 0)], 1),
    ([(BIN - 1, 127, 60, 0), (BIN, 1, 10, 0), (BIN, 2, 5, 0)], 0),
])
def test_best_policy_tie_breaks(partners, winner):
    singles = [make_single(PARTNER, time, fine, crystal=crystal, doi=doi) for time, fine, crystal, doi in partners]
    result = run([CLUSTER_SEED] + singles, policy=2)
    time, fine, _, _ = partners[winner]
    dt = (time - BIN) * 128 + fine
    assert all_words(result) == Counter({expected_multiple_word(singles[winner], dt): 1})


def test_best_policy_equal_partners_emit_one():
    first = make_single(PARTNER, BIN, 8, crystal=10, energy=0x0C0)
    second = make_single(PARTNER, BIN, 8, crystal=10, energy=0x100)
    result = run([CLUSTER_SEED, first, second], policy=2)
    assert all_words(result) == Counter({expected_multiple_word(first, 8): 1})


def test_prompt_and_delayed_reads_are_separate_clusters():
    prompt = make_single(PARTNER, BIN, 5, crystal=2)
    delayed = make_single(PARTNER, BIN - 40, 6, crystal=3)
    result = run([CLUSTER_SEED, prompt, delayed], policy=1)
    assert all_words(result) == Counter({
        expected_word(CLUSTER_SEED, prompt, BIN, 5): 1,
        expected_word(CLUSTER_SEED, delayed, BIN, 6, delayed=True): 1,
    })
    assert result.counters["clusters_rejected"] == 0


def test_reject_policy_counts_delayed_clusters():
    delayed = [make_single(PARTNER, BIN - 40, fine, crystal=fine) for fine in (6, 9)]
    result = run([CLUSTER_SEED] + delayed, policy=1)
    assert all_words(result) == Counter()
    assert result.counters["clusters_rejected"] == 1


# Slice field
@pytest.mark.parametrize("slice_number", [8191, 8192, 8193, 3 * 8192 + 12])
def test_slice_field_modulo_8192(slice_number):
    time = 20 * slice_number + 5
    seed = make_single(SEED, time, 10)
    partner = make_single(PARTNER, time, 12)
    result = run([seed, partner])
    assert set(result.pairs) == {slice_number}
    (word,) = result.pairs[slice_number]
    assert word & 0x1FFF == slice_number % 8192
    assert word == expected_word(seed, partner, time, 2)


# Coarse extension into the engine
ENERGY_WORD = 0x800 << 4


def test_coarse_wrap_into_engine():
    # The partner's coarse time wraps to 0, one bin after the seed at 65535.
    reference = 65536 + 10
    seed_word = 0xFFFF << 32 | 100 << 25 | 5 << 16 | ENERGY_WORD
    partner_word = 0x0000 << 32 | 10 << 25 | 6 << 16 | ENERGY_WORD
    seed = formats.parse_single(seed_word, SEED, reference)
    partner = formats.parse_single(partner_word, PARTNER, reference)
    assert (seed.time, partner.time) == (65535, 65536)
    result = run([seed, partner])
    assert result.pairs == {3276: Counter({expected_word(seed, partner, 65535, 38): 1})}

