"""8b/10b line code"""

# 5b/6b codes abcdei for running disparity -1, the +1 form is the complement where it differs
_SIX = [
    0b100111, 0b011101, 0b101101, 0b110001, 0b110101, 0b101001, 0b011001, 0b111000,
    0b111001, 0b100101, 0b010101, 0b110100, 0b001101, 0b101100, 0b011100, 0b010111,
    0b011011, 0b100011, 0b010011, 0b110010, 0b001011, 0b101010, 0b011010, 0b111010,
    0b110011, 0b100110, 0b010110, 0b110110, 0b001110, 0b101110, 0b011110, 0b101011,
]
_SIX_K28 = 0b001111

# 3b/4b codes fghj for running disparity -1 at the sub-block
_FOUR = [0b1011, 0b1001, 0b0101, 0b1100, 0b1101, 0b1010, 0b0110, 0b1110]
_FOUR_A7 = 0b0111
_FOUR_K = [0b1011, 0b0110, 0b1010, 0b1100, 0b1101, 0b0101, 0b1001, 0b0111]

K_CODES = {28 | y << 5 for y in range(8)} | {23 | 7 << 5, 27 | 7 << 5, 29 | 7 << 5, 30 | 7 << 5}


def _ones(value):
    return bin(value).count("1")


def _block(code_minus, width, rd):
    # take the complement when the -1 form is unbalanced or the special neutral pair
    disparity = 2 * _ones(code_minus) - width
    special = code_minus == (0b111000 if width == 6 else 0b1100)
    if rd > 0 and (disparity != 0 or special):
        return code_minus ^ ((1 << width) - 1)
    return code_minus


def _rd_after(code, width, rd):
    disparity = 2 * _ones(code) - width
    if disparity > 0 or code == (0b000111 if width == 6 else 0b0011):
        return 1
    if disparity < 0 or code == (0b111000 if width == 6 else 0b1100):
        return -1
    return rd


def _encode(value, is_k, rd):
    x, y = value & 31, value >> 5
    if is_k and value not in K_CODES:
        raise ValueError(f"K.{x}.{y} is not a control character")
    six = _block(_SIX_K28 if is_k and x == 28 else _SIX[x], 6, rd)
    rd = _rd_after(six, 6, rd)
    if is_k:
        four_minus = _FOUR_K[y]
        four = four_minus if rd < 0 else four_minus ^ 0xF
    else:
        alternate = y == 7 and ((rd < 0 and x in (17, 18, 20)) or (rd > 0 and x in (11, 13, 14)))
        four = _block(_FOUR_A7 if alternate else _FOUR[y], 4, rd)
    rd = _rd_after(four, 4, rd)
    return six << 4 | four, rd


def _build():
    table = {}
    for rd in (-1, 1):
        for value in range(256):
            for is_k in (False, True):
                if is_k and value not in K_CODES:
                    continue
                symbol, new_rd = _encode(value, is_k, rd)
                table[(value, is_k, rd)] = (symbol, new_rd)
    reverse = {(symbol, rd): (value, is_k, new_rd) for (value, is_k, rd), (symbol, new_rd) in table.items()}
    return table, reverse


_ENCODE, _DECODE = _build()


def encode(value: int, is_k: bool, rd: int) -> tuple[int, int]:
    key = (value, bool(is_k), -1 if rd < 0 else 1)
    if key not in _ENCODE:
        raise ValueError(f"cannot encode value 0x{value:x} (K={is_k})")
    return _ENCODE[key]


def decode(symbol: int, rd: int) -> tuple[int, bool, int, bool, bool]:
    rd = -1 if rd < 0 else 1
    hit = _DECODE.get((symbol, rd))
    if hit is not None:
        value, is_k, new_rd = hit
        return value, is_k, new_rd, False, False

    # a valid symbol of the other column is a disparity error only
    new_rd = _rd_after(symbol & 0xF, 4, _rd_after(symbol >> 4, 6, rd))
    hit = _DECODE.get((symbol, -rd))
    if hit is not None:
        value, is_k, _ = hit
        return value, is_k, new_rd, False, True

    # report the sub-block disparity rule alongside the code error
    six, four = symbol >> 4, symbol & 0xF
    six_disparity = 2 * _ones(six) - 6
    mid_rd = _rd_after(six, 6, rd)
    four_disparity = 2 * _ones(four) - 4
    wrong = (six_disparity * rd > 0 or (six == 0b000111 and rd < 0) or (six == 0b111000 and rd > 0)
             or four_disparity * mid_rd > 0 or (four == 0b0011 and mid_rd < 0) or (four == 0b1100 and mid_rd > 0))
    return 0, False, new_rd, True, wrong
