# SECDED codes

import itertools
import random

import pytest

from coinc_model import secded
from spec_rules import secded_encode, weight3_columns

SIZES = [(29, 7), (48, 8), (56, 8)]


# Column rule
@pytest.mark.parametrize("k, r", SIZES)
def test_columns_follow_weight_three_rule(k, r):
    columns = secded.columns(k, r)
    assert columns == weight3_columns(k, r)
    assert len(columns) == k
    assert all(bin(column).count("1") == 3 for column in columns)
    assert columns == sorted(set(columns))


def test_columns_known_values():
    assert secded.columns(29, 7)[:10] == [7, 11, 13, 14, 19, 21, 22, 25, 26, 28]
    assert secded.columns(29, 7)[-1] == 0b1010100
    assert secded.columns(48, 8)[34:37] == [112, 131, 133]
    assert secded.columns(48, 8)[-1] == 0b10100100
    assert secded.columns(56, 8)[-1] == 0b11100000


# Known codewords
KNOWN = [
    (29, 7, 0, 0),
    (29, 7, 1, 7 << 29 | 1),
    (29, 7, 0b11, (7 ^ 11) << 29 | 0b11),
    (29, 7, 1 << 28, 84 << 29 | 1 << 28),
    (29, 7, (1 << 29) - 1, 0x58 << 29 | (1 << 29) - 1),
    (48, 8, 1 << 47, 164 << 48 | 1 << 47),
    (48, 8, (1 << 48) - 1, 0xD8 << 48 | (1 << 48) - 1),
    (56, 8, 1 << 55, 224 << 56 | 1 << 55),
    (56, 8, (1 << 56) - 1, (1 << 64) - 1),
]


@pytest.mark.parametrize("k, r, data, word", KNOWN)
def test_encode_known_vectors(k, r, data, word):
    assert secded.encode(data, k, r) == word


@pytest.mark.parametrize("k, r", SIZES)
def test_encode_matches_column_rule(k, r):
    generator = random.Random(k)
    for _ in range(200):
        data = generator.getrandbits(k)
        assert secded.encode(data, k, r) == secded_encode(data, k, r)


def sample_data(k):
    generator = random.Random(100 + k)
    return [0, (1 << k) - 1] + [generator.getrandbits(k) for _ in range(3)]


# Clean words
@pytest.mark.parametrize("k, r", SIZES)
def test_clean_words_decode(k, r):
    for data in sample_data(k):
        assert secded.decode(secded_encode(data, k, r), k, r) == (data, "clean")


# Every single-bit error
@pytest.mark.parametrize("k, r", SIZES)
def test_every_single_bit_error_is_corrected(k, r):
    for data in sample_data(k):
        word = secded_encode(data, k, r)
        for bit in range(k + r):
            decoded, status = secded.decode(word ^ 1 << bit, k, r)
            assert status == "corrected", (data, bit)
            assert decoded == data, (data, bit)


# Every double-bit error
@pytest.mark.parametrize("k, r", SIZES)
def test_every_double_bit_error_is_uncorrectable(k, r):
    for data in sample_data(k):
        word = secded_encode(data, k, r)
        for first, second in itertools.combinations(range(k + r), 2):
            _, status = secded.decode(word ^ 1 << first ^ 1 << second, k, r)
            assert status == "uncorrectable", (data, first, second)
