"""Hsiao SECDED codes"""

from functools import lru_cache


@lru_cache(maxsize=None)
def columns(k, r):
    weight_three = [v for v in range(1 << r) if bin(v).count("1") == 3]
    if k > len(weight_three):
        raise ValueError(f"no ({k + r}, {k}) Hsiao code with {r} check bits")
    return weight_three[:k]


@lru_cache(maxsize=None)
def _masks(k, r):
    # data bits feeding each check bit
    cols = columns(k, r)
    return tuple(sum(1 << j for j in range(k) if cols[j] >> i & 1) for i in range(r))


@lru_cache(maxsize=None)
def _syndrome_table(k, r):
    return {col: j for j, col in enumerate(columns(k, r))}


def _checks(data, k, r):
    value = 0
    for i, mask in enumerate(_masks(k, r)):
        value |= (bin(data & mask).count("1") & 1) << i
    return value


def encode(data, k, r):
    if data < 0 or data >> k:
        raise ValueError(f"data 0x{data:x} does not fit in {k} bits")
    return _checks(data, k, r) << k | data


def decode(word, k, r):
    data = word & ((1 << k) - 1)
    check = word >> k & ((1 << r) - 1)
    syndrome = check ^ _checks(data, k, r)
    if syndrome == 0:
        return data, "clean"
    bit = _syndrome_table(k, r).get(syndrome)
    if bit is not None:
        return data ^ (1 << bit), "corrected"
    if bin(syndrome).count("1") == 1:
        return data, "corrected"
    return data, "uncorrectable"
