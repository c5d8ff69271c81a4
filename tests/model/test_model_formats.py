# Single, pair, time-mark and status words

import pytest

from coinc_model import formats
from coinc_model.formats import Pair, Single
from spec_rules import pair_payload, pair_word, status_word, time_mark_word

PAYLOAD = (1 << 56) - 1


# Single word fields
@pytest.mark.parametrize("fields, word", [
    (dict(time=0xFFFF), 0xFFFF_0000_0000),
    (dict(fine=127), 0x0000_FE00_0000),
    (dict(crystal=511), 0x0000_01FF_0000),
    (dict(energy=4095), 0x0000_0000_FFF0),
    (dict(doi=7), 0x0000_0000_000E),
    (dict(time=0x2345, fine=0x55, crystal=0x1A3, energy=0xABC, doi=5), 0x2345_ABA3_ABCA),
])
def test_single_word_bit_positions(fields, word):
    values = dict(sector=3, time=0, fine=0, crystal=0, energy=0, doi=0)
    values.update(fields)
    assert formats.single_word(Single(**values)) == word


def test_single_word_keeps_low_sixteen_time_bits():
    single = Single(sector=0, time=0x3_2345, fine=1, crystal=2, energy=3, doi=4)
    assert formats.single_word(single) >> 32 == 0x2345
    assert formats.single_word(single) & 1 == 0


# Coarse extension
@pytest.mark.parametrize("coarse, reference, time", [
    (0x0005, 3 * 65536 + 10, 3 * 65536 + 5),
    (0xFFFF, 3 * 65536, 3 * 65536 - 1),
    (0x0000, 3 * 65536 - 1, 3 * 65536),
    ((100_000 + 32767) % 65536, 100_000, 100_000 + 32767),
    ((100_000 - 32768) % 65536, 100_000, 100_000 - 32768),
    (1000, 0, 1000),
])
def test_parse_single_extends_coarse_time(coarse, reference, time):
    word = coarse << 32 | 77 << 25 | 300 << 16 | 2000 << 4 | 6 << 1 | 1
    assert formats.parse_single(word, 9, reference) == Single(9, time, 77, 300, 2000, 6)


# Pair word fields
def test_pair_word_field_positions():
    pair = Pair(sector_a=0xA, sector_b=0x5, crystal_a=0x1FF, crystal_b=0x0AA, doi_a=6, doi_b=1,
                dt=-64, delayed=True, multiple=False, slice=8192 + 4097)
    payload = (0xA << 51 | 0x5 << 47 | 0x1FF << 38 | 0x0AA << 29 | 6 << 26 | 1 << 23
               | 0xC0 << 15 | 1 << 14 | 4097)
    word = formats.pair_word(pair)
    assert word & PAYLOAD == payload
    assert word >> 55 & 1 == 0


@pytest.mark.parametrize("field, value, mask", [
    ("sector_a", 15, 0xF << 51),
    ("sector_b", 15, 0xF << 47),
    ("crystal_a", 511, 0x1FF << 38),
    ("crystal_b", 511, 0x1FF << 29),
    ("doi_a", 7, 7 << 26),
    ("doi_b", 7, 7 << 23),
    ("dt", -1, 0xFF << 15),
    ("delayed", True, 1 << 14),
    ("multiple", True, 1 << 13),
    ("slice", 8191, 0x1FFF),
])
def test_pair_word_single_field(field, value, mask):
    values = dict(sector_a=0, sector_b=0, crystal_a=0, crystal_b=0, doi_a=0, doi_b=0,
                  dt=0, delayed=False, multiple=False, slice=0)
    values[field] = value
    assert formats.pair_word(Pair(**values)) & PAYLOAD == mask


@pytest.mark.parametrize("dt, code", [(64, 0x40), (1, 0x01), (0, 0x00), (-1, 0xFF), (-64, 0xC0)])
def test_pair_word_dt_twos_complement(dt, code):
    pair = Pair(0, 7, 0, 0, 0, 0, dt, False, False, 0)
    assert formats.pair_word(pair) >> 15 & 0xFF == code


@pytest.mark.parametrize("slice_number, field", [(0, 0), (8191, 8191), (8192, 0), (8193, 1), (3 * 8192 + 12, 12)])
def test_pair_word_slice_modulo_8192(slice_number, field):
    pair = Pair(1, 8, 2, 3, 4, 5, 6, False, False, slice_number)
    assert formats.pair_word(pair) & 0x1FFF == field


def test_pair_word_secded():
    pair = Pair(3, 10, 100, 200, 1, 2, 17, False, True, 555)
    expected = pair_word(3, 10, 100, 200, 1, 2, 17, False, True, 555)
    assert formats.pair_word(pair) == expected
    assert expected >> 56 != 0


def test_pair_word_full_fields():
    word = formats.pair_word(Pair(15, 15, 511, 511, 7, 7, -1, True, True, 8191))
    assert word & PAYLOAD == PAYLOAD & ~(1 << 55)
    assert word == pair_word(15, 15, 511, 511, 7, 7, -1, True, True, 8191)


# Time mark and status words
@pytest.mark.parametrize("slice_number", [0, 1, 1024, (1 << 48) - 1])
def test_time_mark_word(slice_number):
    word = formats.time_mark_word(slice_number)
    assert word & PAYLOAD == 1 << 55 | slice_number
    assert word == time_mark_word(slice_number)


@pytest.mark.parametrize("number, value", [(0, 0), (1, 0xFFFF_FFFF), (4, 0xFFFF), (5, 1234567)])
def test_status_word(number, value):
    word = formats.status_word(number, value)
    assert word & PAYLOAD == 1 << 55 | 1 << 52 | number << 44 | value
    assert word == status_word(number, value)


# Parsing and ECC status
def test_parse_pair_word():
    word = pair_word(2, 9, 45, 46, 3, 4, -20, True, False, 8000)
    parsed = formats.parse_word(word)
    assert parsed["kind"] == "pair"
    assert parsed["ecc"] == "clean"
    assert (parsed["sector_a"], parsed["sector_b"], parsed["crystal_a"], parsed["crystal_b"]) == (2, 9, 45, 46)
    assert (parsed["doi_a"], parsed["doi_b"], parsed["dt"]) == (3, 4, -20)
    assert bool(parsed["delayed"]) and not parsed["multiple"]
    assert parsed["slice"] == 8000


def test_parse_time_mark_and_status():
    assert formats.parse_word(time_mark_word(2048)) == {"kind": "time_mark", "ecc": "clean", "slice": 2048}
    parsed = formats.parse_word(status_word(2, 99))
    assert (parsed["kind"], parsed["ecc"], parsed["number"], parsed["value"]) == ("status", "clean", 2, 99)


def test_parse_corrects_every_single_bit_error():
    word = pair_word(2, 9, 45, 46, 3, 4, -20, True, False, 8000)
    clean = formats.parse_word(word)
    for bit in range(64):
        parsed = formats.parse_word(word ^ 1 << bit)
        assert parsed["ecc"] == "corrected", bit
        assert {**parsed, "ecc": "clean"} == clean, bit


def test_parse_reports_double_bit_errors():
    word = time_mark_word(4096)
    for first, second in [(0, 1), (0, 63), (55, 56), (62, 63), (20, 40)]:
        assert formats.parse_word(word ^ 1 << first ^ 1 << second)["ecc"] == "uncorrectable"


def test_pair_payload_helper_layout():
    # Check the helper itself against one hand-packed word.
    assert pair_payload(1, 2, 3, 4, 5, 6, 7, False, True, 9) == (
        0x0008_0000_0000_0000 | 0x0001_0000_0000_0000 | 0x0000_00C0_0000_0000
        | 0x0000_0000_8000_0000 | 0x0000_0000_1400_0000 | 0x0000_0000_0300_0000
        | 0x0000_0000_0003_8000 | 0x0000_0000_0000_2000 | 9)
