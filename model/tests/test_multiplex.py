# ---------------------------------------------------------------------------
# test_multiplex.py : frame header, sub-frame and unit parsing
# ---------------------------------------------------------------------------

from crc32 import crc_bytes
from multiplex import (AUDIO, DATA, STATUS, VIDEO, FrameContent, SubFrame, Unit,
                       build_payload, parse_payload)


def with_crc(header):
    return header + crc_bytes(header)


def subframe(units, count_high_bits=0):
    header = [(count_high_bits << 4) | len(units)]
    for kind, data in units:
        header += [kind, len(data) >> 8, len(data) & 0xFF]
    body = with_crc(header)
    for _, data in units:
        body += data
    return body


def frame(entries, size, count=None, count_high_bits=0):
    """entries are (service, sub-frame bytes, index length or None)."""
    count = len(entries) if count is None else count
    header = [0x5A, (count_high_bits << 4) | count]
    for service, body, length in entries:
        length = len(body) if length is None else length
        header += [service, length >> 8, length & 0xFF]
    payload = with_crc(header)
    for _, body, _ in entries:
        payload += body
    return payload + [0xEE] * (size - len(payload))


def test_units_of_selected_services():
    first = subframe([(VIDEO, [1, 2, 3]), (AUDIO, [4]), (DATA, [5, 6])])
    second = subframe([(DATA, [7] * 300)])
    third = subframe([(AUDIO, [8, 9])])
    payload = frame([(3, first, None), (4, second, None), (63, third, None)], 600)
    result = parse_payload(payload, (1 << 3) | (1 << 63))
    assert result.header_valid and result.invalid_subframes == 0
    assert result.units == [(VIDEO, 3, [1, 2, 3]), (AUDIO, 3, [4]), (DATA, 3, [5, 6]),
                            (AUDIO, 63, [8, 9])]


def test_nothing_selected():
    payload = frame([(3, subframe([(VIDEO, [1])]), None)], 100)
    result = parse_payload(payload, 0)
    assert result.header_valid and result.units == []


def test_frame_header_crc_error():
    payload = frame([(3, subframe([(VIDEO, [1])]), None)], 100)
    payload[7] ^= 1
    result = parse_payload(payload, 1 << 3)
    assert not result.header_valid and result.units == []


def test_index_lengths_against_payload():
    body = subframe([(VIDEO, [1, 2])])
    exact = 100 - 9 - len(body)
    padded = body + [0] * exact
    assert parse_payload(frame([(3, padded, None)], 100), 1 << 3).header_valid
    result = parse_payload(frame([(3, padded, len(padded) + 1)], 100), 1 << 3)
    assert not result.header_valid


def test_count_high_bits_ignored():
    body = subframe([(AUDIO, [9, 9]), (VIDEO, [1])], count_high_bits=0xF)
    payload = frame([(2, body, None)], 80, count_high_bits=0xA)
    result = parse_payload(payload, 1 << 2)
    assert result.units == [(AUDIO, 2, [9, 9]), (VIDEO, 2, [1])]


def test_subframe_faults_counted_when_selected():
    good = subframe([(VIDEO, [1, 2])])
    bad_crc = subframe([(AUDIO, [3])])
    bad_crc[4] ^= 0x10
    too_long = subframe([(DATA, [4, 5])])
    too_long[3] = 3
    payload = frame([(1, bad_crc, None), (2, too_long, None), (3, good, None),
                     (9, bad_crc, None), (4, [], None), (5, [1, 2, 3], None)], 200)
    services = (1 << 1) | (1 << 2) | (1 << 3) | (1 << 4) | (1 << 5)
    result = parse_payload(payload, services)
    assert result.header_valid
    assert result.invalid_subframes == 4
    assert result.units == [(VIDEO, 3, [1, 2])]


def test_subframe_padding_and_exact_fit():
    body = subframe([(DATA, [7, 8, 9])])
    payload = frame([(1, body, None), (2, body + [0xAB] * 5, None), (3, body, len(body) - 1)], 120)
    result = parse_payload(payload, 0b1110)
    assert result.units == [(DATA, 1, [7, 8, 9]), (DATA, 2, [7, 8, 9])]
    assert result.invalid_subframes == 1


def test_status_type_and_empty_units_skipped():
    body = subframe([(STATUS, [1, 2, 3]), (VIDEO, []), (AUDIO, [4, 5])])
    result = parse_payload(frame([(7, body, None)], 90), 1 << 7)
    assert result.units == [(AUDIO, 7, [4, 5])]


def test_zero_subframes():
    result = parse_payload(frame([], 50), ~0)
    assert result.header_valid and result.units == []


def test_builder_matches_hand_layout():
    units = [Unit(VIDEO, [1, 2, 3]), Unit(DATA, [4])]
    content = FrameContent([SubFrame(12, units, padding=2)], sequence=0x5A)
    built = build_payload(content, 64)
    body = subframe([(VIDEO, [1, 2, 3]), (DATA, [4])]) + [0, 0]
    hand = frame([(12, body, None)], 64)
    used = 9 + len(body)
    assert built[:used] == hand[:used]
    assert parse_payload(built, 1 << 12).units == [(VIDEO, 12, [1, 2, 3]), (DATA, 12, [4])]
