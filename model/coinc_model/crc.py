"""Frame and mark CRCs"""


def _table16():
    table = []
    for byte in range(256):
        value = byte << 8
        for _ in range(8):
            value = (value << 1 ^ 0x1021) if value & 0x8000 else value << 1
        table.append(value & 0xFFFF)
    return table


def _table8():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value << 1 ^ 0x07) if value & 0x80 else value << 1
        table.append(value & 0xFF)
    return table


_TABLE16 = _table16()
_TABLE8 = _table8()


def crc16(data: bytes) -> int:
    value = 0xFFFF
    for byte in data:
        value = (value << 8 & 0xFFFF) ^ _TABLE16[(value >> 8) ^ byte]
    return value


def crc8(data: bytes) -> int:
    value = 0
    for byte in data:
        value = _TABLE8[value ^ byte]
    return value
