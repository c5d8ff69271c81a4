# Frame and mark CRCs

from coinc_model import crc
from spec_rules import crc16, crc8


def test_crc16_check_value():
    assert crc.crc16(b"123456789") == 0x29B1


def test_crc8_check_value():
    assert crc.crc8(b"123456789") == 0xF4


def test_crc_initial_values():
    assert crc.crc16(b"") == 0xFFFF
    assert crc.crc8(b"") == 0x00


def test_crc16_single_bytes():
    assert crc.crc16(b"\x00") == 0xE1F0
    for value in range(256):
        assert crc.crc16(bytes([value])) == crc16(bytes([value]))


def test_crc8_single_bytes():
    assert crc.crc8(b"\x01") == 0x07
    assert crc.crc8(b"\x80") == 0x89
    for value in range(256):
        assert crc.crc8(bytes([value])) == crc8(bytes([value]))


def test_crc_on_frame_bytes():
    payload = bytes(range(24))
    assert crc.crc16(payload) == crc16(payload)
    assert crc.crc8(bytes([0x12, 0x34, 0x05])) == crc8(bytes([0x12, 0x34, 0x05]))
