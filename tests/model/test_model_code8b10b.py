# 8b/10b code

import random

import pytest

from coinc_model import code8b10b
from spec_rules import CONTROL_VALUES, encode_8b10b

CHARACTERS = [(value, False) for value in range(256)] + [(value, True) for value in CONTROL_VALUES]


def disparity(symbol):
    return 2 * bin(symbol).count("1") - 10


# Encoder against the code tables
@pytest.mark.parametrize("rd", [-1, 1])
def test_encode_matches_code_tables(rd):
    for value, is_k in CHARACTERS:
        assert code8b10b.encode(value, is_k, rd) == encode_8b10b(value, is_k, rd), (value, is_k)


# Round trip in both disparities
@pytest.mark.parametrize("rd", [-1, 1])
def test_every_character_round_trips(rd):
    for value, is_k in CHARACTERS:
        symbol, new_rd = code8b10b.encode(value, is_k, rd)
        assert code8b10b.decode(symbol, rd) == (value, is_k, new_rd, False, False), (value, is_k)


# Running disparity rules
@pytest.mark.parametrize("rd", [-1, 1])
def test_running_disparity_rules(rd):
    for value, is_k in CHARACTERS:
        symbol, new_rd = code8b10b.encode(value, is_k, rd)
        assert disparity(symbol) in (0, -2 * rd), (value, is_k)
        expected = rd if disparity(symbol) == 0 else -rd
        assert new_rd == expected, (value, is_k)


def test_known_symbols():
    assert code8b10b.encode(0x00, False, -1) == (0b1001110100, -1)
    assert code8b10b.encode(0x00, False, 1) == (0b0110001011, 1)
    assert code8b10b.encode(0xB5, False, -1) == (0b1010101010, -1)
    assert code8b10b.encode(0x03, False, -1) == (0b1100011011, 1)
    assert code8b10b.encode(0x03, False, 1) == (0b1100010100, -1)
    assert code8b10b.encode(0x07, False, -1) == (0b1110001011, 1)
    assert code8b10b.encode(0x07, False, 1) == (0b0001110100, -1)
    assert code8b10b.encode(0xF1, False, -1) == (0b1000110111, 1)
    assert code8b10b.encode(0xEB, False, 1) == (0b1101001000, -1)


def test_run_length_and_balance_on_stream():
    generator = random.Random(7)
    rd = -1
    bits = ""
    for _ in range(5000):
        value, is_k = generator.choice(CHARACTERS)
        symbol, rd = code8b10b.encode(value, is_k, rd)
        bits += format(symbol, "010b")
    longest = max(len(run) for run in bits.replace("01", "0 1").replace("10", "1 0").split())
    assert longest <= 5
    ones = bits.count("1")
    assert abs(2 * ones - len(bits)) <= 2


# K28.5 comma
def test_k28_5_comma_pattern():
    negative, rd_after_negative = code8b10b.encode(0xBC, True, -1)
    positive, rd_after_positive = code8b10b.encode(0xBC, True, 1)
    assert (negative, rd_after_negative) == (0b0011111010, 1)
    assert (positive, rd_after_positive) == (0b1100000101, -1)
    assert negative >> 3 == 0b0011111
    assert positive >> 3 == 0b1100000


def test_k28_1_and_frame_delimiters():
    assert code8b10b.encode(0x3C, True, -1) == (0b0011111001, 1)
    assert code8b10b.encode(0xFB, True, -1) == (0b1101101000, -1)
    assert code8b10b.encode(0xFD, True, -1) == (0b1011101000, -1)


def test_comma_only_in_commas():
    # Check that no data symbol carries the comma in either disparity.
    for value in range(256):
        for rd in (-1, 1):
            symbol, _ = code8b10b.encode(value, False, rd)
            assert symbol >> 3 not in (0b0011111, 0b1100000), value


# Invalid symbols
@pytest.mark.parametrize("symbol", [0b0000000000, 0b1111111111, 0b1111100000, 0b0000011111, 0b1111110000])
@pytest.mark.parametrize("rd", [-1, 1])
def test_invalid_symbol_is_a_code_error(symbol, rd):
    _, _, _, code_error, _ = code8b10b.decode(symbol, rd)
    assert code_error


# Disparity errors
@pytest.mark.parametrize("value, is_k", [(0xBC, True), (0x03, False), (0x15, False), (0x3C, True)])
@pytest.mark.parametrize("rd", [-1, 1])
def test_wrong_disparity_is_reported(value, is_k, rd):
    # Send the symbol of the other column, which is unbalanced for these characters.
    symbol, _ = encode_8b10b(value, is_k, -rd)
    assert disparity(symbol) != 0
    _, _, _, code_error, disparity_error = code8b10b.decode(symbol, rd)
    assert disparity_error
    assert not code_error


def test_disparity_error_in_a_stream():
    # Send two positive K28.5 symbols in a row, so the second breaks the running disparity.
    first, rd = code8b10b.encode(0xBC, True, -1)
    assert code8b10b.decode(first, -1)[3:] == (False, False)
    _, _, _, code_error, disparity_error = code8b10b.decode(first, rd)
    assert disparity_error and not code_error
