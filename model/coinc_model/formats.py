"""Single, pair and output word formats"""

from dataclasses import dataclass

from . import secded

K28_5 = 0x1BC
K27_7 = 0x1FB
K29_7 = 0x1FD
K28_1 = 0x13C


@dataclass(frozen=True, order=True)
class Single:
    sector: int
    time: int
    fine: int
    crystal: int
    energy: int
    doi: int


@dataclass(frozen=True)
class Pair:
    sector_a: int
    sector_b: int
    crystal_a: int
    crystal_b: int
    doi_a: int
    doi_b: int
    dt: int
    delayed: bool
    multiple: bool
    slice: int


def single_word(s: Single) -> int:
    return ((s.time & 0xFFFF) << 32 | (s.fine & 0x7F) << 25 | (s.crystal & 0x1FF) << 16
            | (s.energy & 0xFFF) << 4 | (s.doi & 7) << 1)


def extend(coarse: int, reference_bin: int) -> int:
    # value congruent to coarse in reference - 32768 .. reference + 32767
    return reference_bin + ((coarse - reference_bin + 32768) & 0xFFFF) - 32768


def parse_single(word: int, sector: int, reference_bin: int) -> Single:
    return Single(sector=sector,
                  time=extend(word >> 32 & 0xFFFF, reference_bin),
                  fine=word >> 25 & 0x7F,
                  crystal=word >> 16 & 0x1FF,
                  energy=word >> 4 & 0xFFF,
                  doi=word >> 1 & 7)


def _protect(payload: int) -> int:
    return secded.encode(payload, 56, 8)


def pair_payload(p: Pair) -> int:
    if not -64 <= p.dt <= 64:
        raise ValueError(f"dt {p.dt} outside -64 to 64")
    return ((p.sector_a & 15) << 51 | (p.sector_b & 15) << 47 | (p.crystal_a & 0x1FF) << 38
            | (p.crystal_b & 0x1FF) << 29 | (p.doi_a & 7) << 26 | (p.doi_b & 7) << 23
            | (p.dt & 0xFF) << 15 | int(bool(p.delayed)) << 14 | int(bool(p.multiple)) << 13
            | (p.slice % 8192))


def pair_word(p: Pair) -> int:
    return _protect(pair_payload(p))


def time_mark_word(slice: int) -> int:
    return _protect(1 << 55 | 0 << 52 | (slice & ((1 << 48) - 1)))


def status_word(number: int, value: int) -> int:
    return _protect(1 << 55 | 1 << 52 | (number & 0xFF) << 44 | (value & 0xFFFFFFFF))


def parse_word(word: int) -> dict:
    payload, ecc = secded.decode(word, 56, 8)
    if not payload >> 55 & 1:
        dt = payload >> 15 & 0xFF
        return {"kind": "pair", "ecc": ecc,
                "sector_a": payload >> 51 & 15, "sector_b": payload >> 47 & 15,
                "crystal_a": payload >> 38 & 0x1FF, "crystal_b": payload >> 29 & 0x1FF,
                "doi_a": payload >> 26 & 7, "doi_b": payload >> 23 & 7,
                "dt": dt - 256 if dt & 0x80 else dt,
                "delayed": bool(payload >> 14 & 1), "multiple": bool(payload >> 13 & 1),
                "slice": payload & 0x1FFF}
    kind = payload >> 52 & 7
    if kind == 0:
        return {"kind": "time_mark", "ecc": ecc, "slice": payload & ((1 << 48) - 1)}
    if kind == 1:
        return {"kind": "status", "ecc": ecc, "number": payload >> 44 & 0xFF, "value": payload & 0xFFFFFFFF}
    return {"kind": "unknown", "ecc": ecc, "payload": payload}
