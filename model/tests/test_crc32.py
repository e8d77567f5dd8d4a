# ---------------------------------------------------------------------------
# test_crc32.py : CRC-32/MPEG-2 check values
# ---------------------------------------------------------------------------

import random

from crc32 import crc32_mpeg2, crc_bytes


def bitwise_crc(data):
    crc = 0xFFFFFFFF
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((crc >> 31) ^ (byte >> bit)) & 1
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= 0x04C11DB7
    return crc


def test_check_value():
    assert crc32_mpeg2(b"123456789") == 0x0376E6E7


def test_against_bitwise():
    rng = random.Random(7)
    assert crc32_mpeg2(b"") == 0xFFFFFFFF
    assert crc32_mpeg2(bytes(4)) == 0xC704DD7B
    for length in range(1, 50):
        data = bytes(rng.randrange(256) for _ in range(length))
        assert crc32_mpeg2(data) == bitwise_crc(data)


def test_bytes_most_significant_first():
    assert crc_bytes(b"123456789") == [0x03, 0x76, 0xE6, 0xE7]


def test_residue_is_zero():
    data = list(b"weathervane")
    assert crc32_mpeg2(data + crc_bytes(data)) == 0
