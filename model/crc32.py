# ---------------------------------------------------------------------------
# crc32.py : CRC-32/MPEG-2 of header fields
# ---------------------------------------------------------------------------

POLY = 0x04C11DB7


def _make_table():
    table = []
    for byte in range(256):
        value = byte << 24
        for _ in range(8):
            value = ((value << 1) ^ POLY) if value & 0x80000000 else (value << 1)
            value &= 0xFFFFFFFF
        table.append(value)
    return table


TABLE = _make_table()


def crc32_mpeg2(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ TABLE[((crc >> 24) ^ byte) & 0xFF]
    return crc


def crc_bytes(data):
    crc = crc32_mpeg2(data)
    return [(crc >> 24) & 0xFF, (crc >> 16) & 0xFF, (crc >> 8) & 0xFF, crc & 0xFF]
