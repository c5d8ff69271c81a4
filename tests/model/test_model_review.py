# Design-review cases

import math
import random
from collections import Counter

import pytest

from coinc_model import engine, frontend, receiver
from coinc_model.formats import Single
from engine_helpers import all_words, expected_word, make_single, partner_at, run

SEARCHED = [(s, (s + 7) % 16) for s in range(16)] + [(s, s + 8) for s in range(8)]


# R1 epoch aliasing
def test_r1_single_eight_wraps_old_never_pairs():
    old = make_single(7, 1000, 40, crystal=3)
    seed = make_single(0, 1000 + 8 * 1024, 40, crystal=4)
    result = run([old, seed])
    assert all_words(result) == Counter()


def test_r1_old_single_takes_no_slot():
    old = [make_single(7, 1000, fine, crystal=fine) for fine in (5, 6)]
    new = [make_single(7, 1000 + 8 * 1024, fine, crystal=fine) for fine in (50, 60)]
    seed = make_single(0, 1000 + 8 * 1024, 55, crystal=9)
    result = run(old + new + [seed])
    assert result.stores[7][1000 + 8 * 1024] == tuple(new)
    assert result.counters["overflow_drops"] == [0] * 16
    assert all_words(result) == Counter({
        expected_word(seed, new[0], 1000 + 8 * 1024, -5, multiple=True): 1,
        expected_word(seed, new[1], 1000 + 8 * 1024, 5, multiple=True): 1,
    })


# R3 order independence
def crowded_singles(seed):
    generator = random.Random(seed)
    singles = set()
    sectors = [0, 7, 8, 15, 9, 1, 14]
    while len(singles) < 400:
        time = generator.randrange(2000, 2120)
        fine = generator.choice([0, 10, 63, 64, 100, 127, generator.randrange(128)])
        singles.add(Single(generator.choice(sectors), time, fine, generator.randrange(4),
                           generator.choice([0x400, 0x800, 0x840]), generator.randrange(2)))
    return sorted(singles, key=lambda single: (single.sector, single.time, single.fine, single.crystal,
                                               single.energy, single.doi))


@pytest.mark.parametrize("policy", [0, 1, 2])
def test_r3_shuffled_input_gives_same_result(policy):
    singles = crowded_singles(policy)
    correction = {(7, 1): (-70, 0, 1023), (8, 2): (90, 0, 1023), (0, 3): (-1, 0, 1023)}
    reference = run(singles, policy=policy, correction=correction, delayed_offset=4)
    assert sum(reference.counters["overflow_drops"]) > 0
    assert sum(all_words(reference).values()) > 50
    generator = random.Random(99)
    for _ in range(5):
        shuffled = singles[:]
        generator.shuffle(shuffled)
        result = run(shuffled, policy=policy, correction=correction, delayed_offset=4)
        assert result.pairs == reference.pairs
        assert result.counters == reference.counters
        assert result.stores == reference.stores


# R5 and R6 window and offset limits
def injected_pairs(offset):
    generator = random.Random(offset)
    singles = []
    expected = Counter()
    time = 1000
    for index, dt in enumerate(list(range(-64, 65, 4)) + [-63, 63, -1, 1]):
        seed_sector, partner_sector = SEARCHED[index % len(SEARCHED)]
        fine = (0, 63, 64, 127, generator.randrange(128))[index % 5]
        seed = make_single(seed_sector, time, fine, crystal=index)
        prompt = partner_at(partner_sector, time * 128 + fine + dt, crystal=200 + index)
        delayed = partner_at(partner_sector, (time - offset) * 128 + fine - dt, crystal=400 + index)
        singles += [seed, prompt, delayed]
        expected[expected_word(seed, prompt, time, dt)] += 1
        expected[expected_word(seed, delayed, time, -dt, delayed=True)] += 1
        time += 400
    return singles, expected


@pytest.mark.parametrize("offset", [4, engine.D_MAX])
def test_r6_largest_window_and_offset_limits_find_every_pair(offset):
    singles, expected = injected_pairs(offset)
    result = run(singles, prompt_window=64, delayed_offset=offset)
    assert all_words(result) == expected
    assert result.counters["pairs_prompt"] == result.counters["pairs_delayed"] == len(expected) // 2


@pytest.mark.parametrize("offset", [4, 40, engine.D_MAX])
def test_r5_delayed_window_lies_before_seed(offset):
    seed = make_single(0, 1000, 30, crystal=1)
    after = make_single(7, 1000 + offset, 30, crystal=2)
    before = make_single(7, 1000 - offset, 30, crystal=3)
    result = run([seed, after, before], delayed_offset=offset)
    assert all_words(result) == Counter({expected_word(seed, before, 1000, 0, delayed=True): 1})


@pytest.mark.parametrize("settings", [
    dict(prompt_window=65),
    dict(prompt_window=-1),
    dict(delayed_offset=3),
    dict(delayed_offset=engine.D_MAX + 1),
    dict(policy=3),
    dict(energy_sum_low=100, energy_sum_high=99),
    dict(energy_sum_high=128),
    dict(correction={(3, 10): (256, 0, 1023)}),
    dict(correction={(3, 10): (-257, 0, 1023)}),
    dict(correction={(3, 10): (0, 0, 1024)}),
    dict(module_mask=1 << 64),
])
def test_r6_illegal_settings_are_refused(settings):
    with pytest.raises(ValueError):
        engine.Config(**settings).validate()


@pytest.mark.parametrize("settings", [
    dict(prompt_window=64),
    dict(prompt_window=0),
    dict(delayed_offset=4),
    dict(delayed_offset=engine.D_MAX),
    dict(policy=2),
    dict(energy_sum_low=50, energy_sum_high=50),
    dict(correction={(15, 511): (255, 0, 1023), (0, 0): (-256, 1023, 1023)}),
    dict(module_mask=0),
])
def test_r6_legal_limits_are_accepted(settings):
    engine.Config(**settings).validate()


# R7 run boundary
def test_r7_earlier_run_never_pairs_with_later_run():
    first_run = [make_single(7, time, 40, crystal=1) for time in range(100, 700, 100)]
    second_run = [make_single(0, time, 30, crystal=2) for time in range(100, 700, 100)]
    own_partner = make_single(7, 300, 50, crystal=3)
    second_run.append(own_partner)

    # Show that the stimulus would pair if the runs were merged.
    assert len(all_words(run(first_run + second_run))) > 1

    assert all_words(run(first_run)) == Counter()
    result = run(second_run)
    seed = second_run[2]
    assert all_words(result) == Counter({expected_word(seed, own_partner, 300, 20): 1})
    assert result.counters["overflow_drops"] == [0] * 16


# R9 rejoin time
TRAIN_US = 32 * 320 * 10e-3
MARK_US = 16384 * 5e-3
MARK_BINS = 16384


def join_mark(return_us, align_us):
    return math.ceil((return_us + TRAIN_US + align_us) / MARK_US)


def test_r9_rejoin_budget_from_specification_numbers():
    assert TRAIN_US == pytest.approx(102.4)
    assert MARK_US == pytest.approx(81.92)
    for mark in (1, 5, 100):
        for after_us in (0.01, 1.0):
            for align_us in (0.0, 2.0, 10.0):
                joined = join_mark(mark * MARK_US + after_us, align_us)
                assert joined == mark + 2
    assert 2 * MARK_US <= 164
    assert 3 * MARK_US <= 246
    assert 3 * MARK_US < 1000


def test_r9_receiver_joins_two_marks_after_return():
    singles = [Single(12, time, 33, 7, 2000, 3) for time in range(500, 4 * MARK_BINS, 1000)]
    stream = frontend.encode_sector(singles, 12, 4 * MARK_BINS + 2000, phases=(2, 6))
    returned_bin = MARK_BINS + 20
    mark = join_mark(returned_bin * 5e-3, 5.0)
    assert mark == 3
    accepted = receiver.accepted(stream, join_mark=mark)
    assert accepted == [single for single in singles if single.time > mark * MARK_BINS]
    assert not [single for single in accepted if returned_bin <= single.time < mark * MARK_BINS]


# Link model counterexample
@pytest.mark.skip(reason="the model has no receiver calibration API, so the rule that a lane never "
                         "calibrates on a mark sent before the latest sync is not covered here")
def test_no_calibration_on_mark_before_latest_sync():
    pass
