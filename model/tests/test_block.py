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
    assert units_of(model)[3] == (STATUS, 0, [0, 0, 0, 0, 0, 0, 0, 0])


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
    assert model.frames[0].status[:4] == [0, 0, 0, 0]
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
    assert model.frames[0].status[:4] == [0, 0, 0, 0]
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
    assert model.frames[0].status[:4] == [1, 0, 0, 0]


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
