# ---------------------------------------------------------------------------
# test_block.py : block model from LDPC bytes to transport units
# ---------------------------------------------------------------------------

import random

from multiplex import AUDIO, DATA, STATUS, VIDEO, FrameContent, SubFrame, Unit, build_payload
from rs_codec import N, encode
from weathervane_dmx import (BLOCK_END, ERASURE, IDLE, PTYPE, WeathervaneDmx, decode_setup,
                             expect_words)


def packet(data):
    return [PTYPE | byte | (BLOCK_END if i == len(data) - 1 else 0) for i, byte in enumerate(data)]


def setup(rows, k, rate, services):
    return packet([0x01, rows, k, rate] + [(services >> (8 * n)) & 0xFF for n in range(8)])


START = packet([0x02])


def frame_positions(rows, k, units, service, seed=1):
    rng = random.Random(seed)
    content = FrameContent([SubFrame(service, [Unit(kind, data) for kind, data in units])])
    payload = build_payload(content, rows * k, rng)
    matrix = [encode([payload[c * rows + r] for c in range(k)], k) for r in range(rows)]
    return [matrix[p % rows][p // rows] for p in range(N * rows)]


def blocks(positions, size, lengths=None, erased_blocks=()):
    words = []
    count = -(-len(positions) // size)
    for block in range(count):
        data = positions[block * size:(block + 1) * size]
        if lengths and block in lengths:
            length = lengths[block]
            data = (data + [0x77] * length)[:length]
        for i, byte in enumerate(data):
            word = byte | (ERASURE if block in erased_blocks else 0)
            words.append(word | (BLOCK_END if i == len(data) - 1 else 0))
    return words


def units_of(model):
    return [(unit.type, unit.service, unit.data) for unit in model.outputs]


UNITS = [(VIDEO, list(range(30))), (AUDIO, [9] * 7), (DATA, [1, 2, 3])]


def test_frame_end_to_end():
    positions = frame_positions(4, 176, UNITS, 6)
    model = WeathervaneDmx()
    model.run(setup(4, 176, 0, 1 << 6) + START + blocks(positions, 576))
    assert units_of(model)[:3] == [(kind, 6, data) for kind, data in UNITS]
    assert units_of(model)[3] == (STATUS, 0, [0, 0, 0, 0x0E, 0, 0, 0, 0])


def test_unaligned_after_reset_drops_data():
    positions = frame_positions(4, 176, UNITS, 6)
    model = WeathervaneDmx()
    model.run(setup(4, 176, 0, 1 << 6) + blocks(positions, 576))
    assert model.outputs == [] and model.frames == []
    model.run(START + blocks(positions, 576))
    assert len(model.frames) == 1


def test_reset_descriptor_applies():
    positions = frame_positions(72, 240, UNITS, 6)
    model = WeathervaneDmx()
    model.run(START + blocks(positions, 576))
    assert [unit.type for unit in model.outputs] == [STATUS]
    assert model.frames[0].descriptor.rows == 72


def test_idle_beats_ignored():
    positions = frame_positions(4, 176, UNITS, 6)
    words = []
    for word in setup(4, 176, 0, 1 << 6) + START + blocks(positions, 576):
        words += [IDLE, word]
    model = WeathervaneDmx()
    model.run(words)
    assert units_of(model)[0] == (VIDEO, 6, UNITS[0][1])


def test_setup_latched_at_first_byte():
    first = frame_positions(4, 176, UNITS, 6, seed=1)
    second = frame_positions(3, 224, UNITS, 6, seed=2)
    words = setup(4, 176, 0, 1 << 6) + START
    first_blocks = blocks(first, 576)
    words += first_blocks[:576] + setup(3, 224, 1, 1 << 6) + first_blocks[576:]
    words += blocks(second, 864)
    model = WeathervaneDmx()
    model.run(words)
    assert [record.descriptor.rows for record in model.frames] == [4, 3]
    assert model.frames[0].status[:4] == [0, 0, 0, 0x0E]
    assert model.frames[1].status[3] == 0x06
    assert [record.descriptor.k for record in model.frames] == [176, 224]
    assert units_of(model)[4:7] == [(kind, 6, data) for kind, data in UNITS]


def test_invalid_packets_ignored():
    positions = frame_positions(4, 176, UNITS, 6)
    bad = [
        packet([0x03, 4, 176, 0] + [0] * 8),
        packet([0x01, 4, 176, 0] + [0] * 7),
        packet([0x01, 4, 176, 0] + [0] * 9),
        setup(0, 176, 0, 0), setup(73, 176, 0, 0), setup(4, 200, 0, 0), setup(4, 176, 2, 0),
    ]
    words = setup(4, 176, 0, 1 << 6) + START
    for words_of_packet in bad:
        words += words_of_packet
    framed = blocks(positions, 576)
    words += framed[:576] + packet([0x02, 0x00]) + framed[576:]
    model = WeathervaneDmx()
    model.run(words)
    assert units_of(model)[:3] == [(kind, 6, data) for kind, data in UNITS]


def test_frame_start_abandons_partial_frame():
    positions = frame_positions(4, 176, UNITS, 6)
    framed = blocks(positions, 576)
    model = WeathervaneDmx()
    model.run(setup(4, 176, 0, 1 << 6) + START + framed[:576] + START + framed)
    assert len(model.frames) == 1 and model.abandoned == 1
    assert model.frames[0].status[:4] == [0, 0, 0, 0x0E]
    assert units_of(model)[:3] == [(kind, 6, data) for kind, data in UNITS]


def test_short_block_padding_erases_columns():
    positions = frame_positions(4, 240, UNITS, 6)
    model = WeathervaneDmx()
    model.run(setup(4, 240, 0, 1 << 6) + START + blocks(positions, 576, lengths={0: 40}))
    record = model.frames[0]
    assert record.erased_columns == list(range(10, 144))
    video = model.outputs[0].data
    assert video[:17] == UNITS[0][1][:17]
    assert video[17:] == [0] * 13


def test_short_block_corrected():
    positions = frame_positions(4, 176, UNITS, 6)
    model = WeathervaneDmx()
    model.run(setup(4, 176, 0, 1 << 6) + START + blocks(positions, 576, lengths={0: 400}))
    assert model.frames[0].status[:3] == [0, 4, 44]
    assert units_of(model)[:3] == [(kind, 6, data) for kind, data in UNITS]


def test_long_block_and_tail_dropped():
    positions = frame_positions(5, 240, UNITS, 6)
    model = WeathervaneDmx()
    words = setup(5, 240, 1, 1 << 6) + START
    data = blocks(positions + [0x55] * (2 * 864 - 1200), 864, lengths={0: 900})
    for index in list(range(864, 900)) + list(range(900 + 1200 - 864, len(data))):
        data[index] |= ERASURE
    model.run(words + data)
    assert model.frames[0].erased_columns == []
    assert units_of(model)[:3] == [(kind, 6, data) for kind, data in UNITS]


def test_erasure_marks_whole_column():
    positions = frame_positions(4, 176, UNITS, 6)
    header = setup(4, 176, 0, 1 << 6) + START
    data = blocks(positions, 576)
    data[10 * 4 + 1] |= ERASURE
    data[10 * 4 + 3] ^= 0xFF
    model = WeathervaneDmx()
    model.run(header + data)
    record = model.frames[0]
    assert record.erased_columns == [10]
    assert record.status[:3] == [0, 1, 1]


def test_over_capacity_row_counted_failed():
    positions = frame_positions(4, 224, UNITS, 6)
    for column in range(40, 49):
        positions[column * 4 + 2] ^= 0x11
    model = WeathervaneDmx()
    model.run(setup(4, 224, 0, 1 << 6) + START + blocks(positions, 576))
    assert model.frames[0].status[:4] == [1, 0, 0, 0x06]


def test_expect_words():
    model = WeathervaneDmx()
    positions = frame_positions(4, 176, [(AUDIO, [0xAB, 0xCD])], 33)
    model.run(setup(4, 176, 0, 1 << 33) + START + blocks(positions, 576))
    words = expect_words(model.outputs)
    assert words[:2] == [0x1_6000 | (33 << 8) | 0xAB, 0x0_6000 | (33 << 8) | 0xCD]
    assert words[2] == 0x1_C000
    assert words[6:10] == [0x2_C000] * 4


def test_decode_setup_selection_bits():
    descriptor = decode_setup([0x01, 72, 176, 1, 0x01, 0, 0, 0, 0, 0, 0, 0x80])
    assert descriptor.services == (1 << 0) | (1 << 63)
    assert descriptor.block_size == 864 and descriptor.blocks == 20


# ---------------------------------------------------------------------------
# New setup mark
# ---------------------------------------------------------------------------

def marks(model):
    return [record.status[3] & 0x2 == 0x2 for record in model.frames]


FIRST = blocks(frame_positions(4, 176, UNITS, 6, seed=1), 576)
SECOND = blocks(frame_positions(4, 176, UNITS, 6, seed=2), 576)
THIRD = blocks(frame_positions(4, 176, UNITS, 6, seed=3), 576)
SETUP = setup(4, 176, 0, 1 << 6)


def test_reset_counts_as_setup():
    positions = frame_positions(72, 240, UNITS, 6)
    model = WeathervaneDmx()
    model.run(START + blocks(positions, 576) + START + blocks(positions, 576))
    assert marks(model) == [True, False]
    model.reset()
    model.run(START + blocks(positions, 576))
    assert marks(model) == [True]


def test_setup_in_fill_marks_next_frame():
    model = WeathervaneDmx()
    model.run(SETUP + START + FIRST + SECOND[:576] + SETUP + SECOND[576:] + THIRD)
    assert marks(model) == [True, False, True]


def test_setup_with_unchanged_fields_marks():
    model = WeathervaneDmx()
    model.run(SETUP + START + FIRST + SETUP + SECOND + THIRD)
    assert [record.descriptor for record in model.frames[1:]] == [model.frames[0].descriptor] * 2
    assert marks(model) == [True, True, False]


def test_two_setups_mark_one_frame():
    model = WeathervaneDmx()
    model.run(SETUP + START + FIRST + setup(3, 224, 1, 1 << 6) + SETUP + SECOND + THIRD)
    assert [record.descriptor.rows for record in model.frames] == [4, 4, 4]
    assert marks(model) == [True, True, False]


def test_abandoned_frame_returns_mark():
    model = WeathervaneDmx()
    model.run(SETUP + START + FIRST[:576] + START + SECOND + THIRD)
    assert model.abandoned == 1
    assert marks(model) == [True, False]


def test_abandon_after_newer_setup_marks_once():
    model = WeathervaneDmx()
    model.run(SETUP + START + FIRST[:576] + SETUP + START + SECOND + THIRD)
    assert model.abandoned == 1
    assert marks(model) == [True, False]


def test_abandoned_frame_without_mark_returns_none():
    model = WeathervaneDmx()
    model.run(SETUP + START + FIRST + SECOND[:576] + START + THIRD)
    assert model.abandoned == 1
    assert marks(model) == [True, False]


def test_frame_start_between_complete_frames_returns_none():
    model = WeathervaneDmx()
    model.run(SETUP + START + FIRST + START + SECOND + START + THIRD)
    assert model.abandoned == 0
    assert marks(model) == [True, False, False]


def test_invalid_header_reports_mark():
    rng = random.Random(4)
    content = FrameContent([SubFrame(6, [Unit(VIDEO, list(range(20)))])], bad_crc=True)
    payload = build_payload(content, 4 * 176, rng)
    matrix = [encode([payload[c * 4 + r] for c in range(176)], 176) for r in range(4)]
    positions = [matrix[p % 4][p // 4] for p in range(N * 4)]
    model = WeathervaneDmx()
    model.run(SETUP + START + FIRST + SETUP + blocks(positions, 576))
    assert model.frames[1].status[:4] == [0, 0, 0, 0x0F]
    assert units_of(model)[-1][0] == STATUS


def test_no_selected_service_reports_mark():
    model = WeathervaneDmx()
    model.run(SETUP + START + FIRST + setup(4, 176, 0, 0) + SECOND)
    assert units_of(model)[-1] == (STATUS, 0, [0, 0, 0, 0x0E, 0, 0, 0, 0])
    assert [unit.type for unit in model.frames[1].units] == []


# ---------------------------------------------------------------------------
# k code
# ---------------------------------------------------------------------------

CODES = {240: 0, 224: 1, 192: 2, 176: 3}


def k_codes(model):
    return [(record.status[3] >> 2) & 0x3 for record in model.frames]


def invalid_header_positions(rows, k):
    rng = random.Random(5)
    content = FrameContent([SubFrame(6, [Unit(VIDEO, list(range(20)))])], bad_crc=True)
    payload = build_payload(content, rows * k, rng)
    matrix = [encode([payload[c * rows + r] for c in range(k)], k) for r in range(rows)]
    return [matrix[p % rows][p // rows] for p in range(N * rows)]


def test_every_k_code():
    for k, code in CODES.items():
        model = WeathervaneDmx()
        model.run(setup(4, k, 0, 1 << 6) + START + blocks(frame_positions(4, k, UNITS, 6), 576))
        assert model.frames[0].status[3] == (code << 2) | 0x2
        assert units_of(model)[:3] == [(kind, 6, data) for kind, data in UNITS]


def test_reset_descriptor_reports_k_240():
    model = WeathervaneDmx()
    model.run(START + blocks(frame_positions(72, 240, UNITS, 6), 576))
    assert k_codes(model) == [0]


def test_invalid_header_reports_k():
    for k, code in CODES.items():
        model = WeathervaneDmx()
        model.run(setup(5, k, 0, 1 << 6) + START + blocks(invalid_header_positions(5, k), 576))
        assert not model.frames[0].header_valid
        assert model.frames[0].status[:4] == [0, 0, 0, (code << 2) | 0x3]
        assert [unit.type for unit in model.outputs] == [STATUS]


def test_setup_in_fill_keeps_frame_k():
    first = blocks(frame_positions(4, 176, UNITS, 6, seed=1), 576)
    second = blocks(frame_positions(4, 224, UNITS, 6, seed=2), 576)
    model = WeathervaneDmx()
    model.run(SETUP + START + first[:576] + setup(4, 224, 0, 1 << 6) + first[576:] + second)
    assert [record.descriptor.k for record in model.frames] == [176, 224]
    assert k_codes(model) == [3, 1]


def test_setup_in_parse_keeps_frame_k():
    # A setup sent right after a frame's last block is taken while that frame
    # is parsed, and one inside the next frame's fill while the parse goes on
    first = blocks(frame_positions(4, 192, UNITS, 6, seed=1), 576)
    second = blocks(frame_positions(4, 240, UNITS, 6, seed=2), 576)
    third = blocks(frame_positions(4, 176, UNITS, 6, seed=3), 576)
    model = WeathervaneDmx()
    model.run(setup(4, 192, 0, 1 << 6) + START + first + setup(4, 240, 0, 1 << 6)
              + second[:576] + SETUP + second[576:] + third)
    assert [record.descriptor.k for record in model.frames] == [192, 240, 176]
    assert k_codes(model) == [2, 0, 3]
    assert marks(model) == [True, True, True]


def test_abandoned_frame_k_not_reported():
    abandoned = blocks(frame_positions(4, 224, UNITS, 6, seed=1), 576)
    model = WeathervaneDmx()
    model.run(setup(4, 224, 0, 1 << 6) + START + abandoned[:576] + SETUP + START + FIRST)
    assert model.abandoned == 1
    assert k_codes(model) == [3]
