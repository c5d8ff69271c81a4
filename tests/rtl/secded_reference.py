"""SECDED reference code"""

import functools
import itertools

SIZES = ((29, 7), (48, 8), (56, 8))

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"


@functools.lru_cache(maxsize=None)
def data_columns(k, r):
    # Take the weight-3 vectors in increasing numerical order
    columns = [value for value in range(1 << r) if bin(value).count("1") == 3]
    if len(columns) < k:
        raise ValueError(f"no ({k + r}, {k}) code with {r} check bits")
    return columns[:k]


@functools.lru_cache(maxsize=None)
def check_masks(k, r):
    # Collect the data bits that feed each check bit
    columns = data_columns(k, r)
    return tuple(sum(1 << j for j, column in enumerate(columns) if column >> bit & 1) for bit in range(r))


def check_bits(data, k, r):
    check = 0
    for bit, mask in enumerate(check_masks(k, r)):
        check |= (bin(data & mask).count("1") & 1) << bit
    return check


def encode(data, k, r):
    if data >> k:
        raise ValueError(f"data 0x{data:x} is wider than {k} bits")
    return check_bits(data, k, r) << k | data


def decode(codeword, k, r):
    """Return (data, outcome) for one codeword.

    The data is None when the outcome is uncorrectable, because the code rule
    leaves it open."""
    data = codeword & ((1 << k) - 1)
    stored = codeword >> k
    syndrome = check_bits(data, k, r) ^ stored

    if syndrome == 0:
        return data, CLEAN
    columns = data_columns(k, r)
    if syndrome in columns:
        return data ^ 1 << columns.index(syndrome), CORRECTED
    if bin(syndrome).count("1") == 1:
        return data, CORRECTED
    return None, UNCORRECTABLE


def self_check(k, r, words):
    # Confirm the rule on sample words: singles fixed, doubles caught
    n = k + r
    for data in words:
        word = encode(data, k, r)
        assert decode(word, k, r) == (data, CLEAN)
        for position in range(n):
            assert decode(word ^ 1 << position, k, r) == (data, CORRECTED)
        for first, second in itertools.combinations(range(n), 2):
            assert decode(word ^ 1 << first ^ 1 << second, k, r)[1] == UNCORRECTABLE


def error_patterns(k, r, rng):
    # Yield (label, mask) for every single, every double and random wider errors
    n = k + r
    for position in range(n):
        yield "single", 1 << position
    for first, second in itertools.combinations(range(n), 2):
        yield "double", 1 << first | 1 << second
    for syndrome in range(1 << r):
        yield "check", syndrome << k
    for _ in range(500):
        yield "wide", sum(1 << position for position in rng.sample(range(n), rng.choice((3, 4, 5))))


def write_vectors(path, k, r, rng):
    """Write encode and decode vectors for the bench, one per line.

    Encode lines are `0 data codeword 0 0 0`. Decode lines are
    `1 codeword data corrected uncorrectable compare_data`."""
    words = [0, (1 << k) - 1]
    words += [1 << j for j in range(k)]
    words += [((1 << k) - 1) ^ 1 << j for j in range(k)]
    words += [rng.getrandbits(k) for _ in range(200)]

    counts = {}
    with open(path, "w") as out:
        for data in words:
            out.write(f"0 {data:x} {encode(data, k, r):x} 0 0 0\n")

        # Use every error pattern on a few words and singles on all
        for index, data in enumerate(words):
            word = encode(data, k, r)
            out.write(f"1 {word:x} {data:x} 0 0 1\n")
            if index % 40 == 3:
                patterns = error_patterns(k, r, rng)
            else:
                patterns = (("single", 1 << position) for position in range(k + r))
            for label, mask in patterns:
                expect, outcome = decode(word ^ mask, k, r)
                if label == "single":
                    assert (expect, outcome) == (data, CORRECTED)
                if label == "double":
                    assert outcome == UNCORRECTABLE
                flags = {CLEAN: "0 0", CORRECTED: "1 0", UNCORRECTABLE: "0 1"}[outcome]
                compare = 0 if expect is None else 1
                out.write(f"1 {word ^ mask:x} {expect or 0:x} {flags} {compare}\n")
                counts[label] = counts.get(label, 0) + 1
    return counts
