#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# generate.py : seeded generator of the testbench case files
# ---------------------------------------------------------------------------

import os
import random
import sys
from dataclasses import dataclass

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from case_files import write_expect, write_input                      # noqa: E402
from multiplex import (AUDIO, DATA, STATUS, VIDEO, FrameContent,       # noqa: E402
                       SubFrame, Unit, build_payload)
from gf256 import mul                                                  # noqa: E402
from rs_codec import N, decode_row, encode, generator                  # noqa: E402
from weathervane_dmx import (BLOCK_END, ERASURE, IDLE, PTYPE,          # noqa: E402
                             Descriptor, WeathervaneDmx)

GENERATOR = "tests/cases/generate.py"


def selection(*services):
    mask = 0
    for service in services:
        mask |= 1 << service
    return mask


# ---------------------------------------------------------------------------
# Frame contents
# ---------------------------------------------------------------------------

def random_bytes(rng, count):
    return [rng.randrange(256) for _ in range(count)]


def split_sizes(rng, total, count):
    cuts = sorted(rng.sample(range(1, total), count - 1)) if count > 1 else []
    edges = [0] + cuts + [total]
    return [edges[i + 1] - edges[i] for i in range(count)]


def random_subframe(rng, service, data_bytes, unit_count, types=None, padding=0):
    sizes = split_sizes(rng, data_bytes, unit_count)
    if types is None:
        types = [rng.choice((VIDEO, AUDIO, DATA)) for _ in sizes]
    units = [Unit(kind, random_bytes(rng, size)) for kind, size in zip(types, sizes)]
    return SubFrame(service, units, padding=padding)


def intended_units(content, services):
    """Units that a well-formed frame must deliver, taken from its plan."""
    units = []
    for sub in content.subframes:
        if not (services >> sub.service) & 1:
            continue
        for unit in sub.units:
            if unit.type != STATUS and len(unit.data) > 0:
                units.append((unit.type, sub.service, list(unit.data)))
    return units


# ---------------------------------------------------------------------------
# RS frames and their faults
# ---------------------------------------------------------------------------

@dataclass
class Frame:
    descriptor: Descriptor
    content: FrameContent
    data: list                        # frame positions in column order
    erasure: list
    check: bool = True                # plan must match the model's output

    @property
    def rows(self):
        return self.descriptor.rows

    def position(self, row, column):
        return column * self.rows + row

    def corrupt(self, row, column, rng):
        self.data[self.position(row, column)] ^= rng.randrange(1, 256)


def make_frame(rng, descriptor, content, check=True):
    rows = descriptor.rows
    k = descriptor.k
    payload = build_payload(content, rows * k, rng)
    matrix = [encode([payload[c * rows + r] for c in range(k)], k) for r in range(rows)]
    data = [matrix[p % rows][p // rows] for p in range(N * rows)]
    return Frame(descriptor, content, data, [False] * (N * rows), check)


def add_row_errors(frame, rng, row, count, words_distinct=False, avoid=()):
    columns = [c for c in range(N) if c not in avoid]
    if words_distinct:
        words = rng.sample(sorted({c // 4 for c in columns}), count)
        picked = [rng.choice([c for c in columns if c // 4 == word]) for word in words]
    else:
        picked = rng.sample(columns, count)
    for column in picked:
        frame.corrupt(row, column, rng)
    return picked


def erase_columns(frame, rng, columns, whole=True, garbage=0.5):
    """Flag erased columns, on every byte or on one byte, and spoil some rows."""
    for column in columns:
        flagged = range(frame.rows) if whole else [rng.randrange(frame.rows)]
        for row in flagged:
            frame.erasure[frame.position(row, column)] = True
        for row in range(frame.rows):
            if rng.random() < garbage:
                frame.corrupt(row, column, rng)


def erase_block(frame, rng, block, garbage=0.5):
    size = frame.descriptor.block_size
    for position in range(block * size, min((block + 1) * size, len(frame.data))):
        frame.erasure[position] = True
        if rng.random() < garbage:
            frame.data[position] ^= rng.randrange(1, 256)


def add_virtual_error(frame, row, value):
    """Spoil the parity columns by value x^240 mod g(x).

    The row then has the syndromes of one error past its 240 columns, so it
    fails on the root count and its data columns stay intact.
    """
    parity = N - frame.descriptor.k
    gen = generator(parity)
    remainder = [0] * parity
    remainder[0] = 1
    for _ in range(N):
        top = remainder[parity - 1]
        remainder = [0] + remainder[:-1]
        for degree in range(parity):
            remainder[degree] ^= mul(top, gen[degree])
    for degree in range(parity):
        column = N - 1 - degree
        frame.data[frame.position(row, column)] ^= mul(value, remainder[degree])


def row_outcomes(frame):
    """Decode every row as the block will, to pick fault patterns."""
    rows = frame.rows
    erased = {p // rows for p, flag in enumerate(frame.erasure) if flag}
    outcomes = []
    for r in range(rows):
        row = [frame.data[c * rows + r] for c in range(N)]
        outcomes.append(decode_row(row, frame.descriptor.k, erased).outcome)
    return outcomes


# ---------------------------------------------------------------------------
# LDPC port stream
# ---------------------------------------------------------------------------

class Stream:

    def __init__(self, rng, idle_rate=0.0):
        self.rng = rng
        self.idle_rate = idle_rate
        self.words = []
        self.frames = []

    def _beat(self, word):
        while self.idle_rate and self.rng.random() < self.idle_rate:
            self.words.append(IDLE)
        self.words.append(word)

    def packet(self, data):
        for index, byte in enumerate(data):
            last = BLOCK_END if index == len(data) - 1 else 0
            self._beat(PTYPE | last | (byte & 0xFF))

    def frame_setup(self, rows, k, rate, services):
        fields = [0x01, rows, k, rate] + [(services >> (8 * n)) & 0xFF for n in range(8)]
        self.packet(fields)

    def frame_start(self):
        self.packet([0x02])

    def idle(self, count):
        self.words += [IDLE] * count

    def block(self, data, erasure):
        for index, (byte, erased) in enumerate(zip(data, erasure)):
            word = byte | (ERASURE if erased else 0)
            if index == len(data) - 1:
                word |= BLOCK_END
            self._beat(word)

    def frame(self, frame, tail="short", changes=None, between=None, stop_after=None,
              end_block=True):
        """Send a frame block by block.

        changes maps a block number to its sent length (short or long block).
        between maps a block number to a callable that runs before that block.
        tail is "short" (last block ends at the frame's last position) or
        "full" (the last block is sent whole, its tail dropped by the block).
        stop_after cuts the frame off inside that block, which is closed as a
        short block when end_block is set. A frame cut without its block end
        can be completed later by resume.
        """
        changes = changes or {}
        between = between or {}
        size = frame.descriptor.block_size
        total = len(frame.data)
        for block in range(frame.descriptor.blocks):
            if block in between:
                between[block]()
            if stop_after is not None and block == stop_after:
                cut = self.rng.randrange(1, size // 2)
                start = block * size
                if end_block:
                    self.block(frame.data[start:start + cut], frame.erasure[start:start + cut])
                else:
                    for byte in frame.data[start:start + cut]:
                        self._beat(byte)
                    self.cut = (frame, start + cut)
                return
            start = block * size
            data = frame.data[start:start + size]
            erasure = frame.erasure[start:start + size]
            if len(data) < size and tail == "full":
                extra = size - len(data)
                data = data + random_bytes(self.rng, extra)
                erasure = erasure + [self.rng.random() < 0.5 for _ in range(extra)]
            length = changes.get(block, len(data))
            if length < len(data):
                data, erasure = data[:length], erasure[:length]
            elif length > len(data):
                extra = length - len(data)
                data = data + random_bytes(self.rng, extra)
                erasure = erasure + [self.rng.random() < 0.3 for _ in range(extra)]
            self.block(data, erasure)
        self.frames.append(frame)

    def resume(self, between=None):
        """Send the rest of the frame that stop_after cut off inside a block."""
        frame, position = self.cut
        between = between or {}
        size = frame.descriptor.block_size
        first = position // size
        end = min((first + 1) * size, len(frame.data))
        self.block(frame.data[position:end], frame.erasure[position:end])
        for block in range(first + 1, frame.descriptor.blocks):
            if block in between:
                between[block]()
            start = block * size
            self.block(frame.data[start:start + size], frame.erasure[start:start + size])
        self.frames.append(frame)

    def fill_to(self, frame, lines):
        """Send a frame's bytes until the stream holds the given line count."""
        size = frame.descriptor.block_size
        for position, byte in enumerate(frame.data):
            if len(self.words) >= lines:
                return
            word = byte | (ERASURE if frame.erasure[position] else 0)
            if position % size == size - 1:
                word |= BLOCK_END
            self._beat(word)
        raise ValueError("frame ends before line %d" % lines)


# ---------------------------------------------------------------------------
# Model run and file output
# ---------------------------------------------------------------------------

def run_model(stream, checked_frames=None):
    model = WeathervaneDmx()
    units = model.run(stream.words)
    frames = stream.frames if checked_frames is None else checked_frames
    if len(model.frames) != len(frames):
        raise AssertionError("model finished %d frames, stream sent %d"
                             % (len(model.frames), len(frames)))
    for frame, record in zip(frames, model.frames):
        if not frame.check:
            continue
        plan = intended_units(frame.content, frame.descriptor.services)
        found = [(unit.type, unit.service, unit.data) for unit in record.units]
        if plan != found:
            raise AssertionError("frame output differs from its plan")
    return model, units


def write_case(name, segments):
    folder = os.path.join(HERE, name)
    os.makedirs(folder, exist_ok=True)
    summary = []
    for number, stream in enumerate(segments):
        suffix = "" if number == 0 else str(number + 1)
        model, units = run_model(stream)
        write_input(os.path.join(folder, "input%s.hex" % suffix), stream.words, GENERATOR)
        count = write_expect(os.path.join(folder, "expect%s.hex" % suffix), units, GENERATOR)
        statuses = [record.status[:4] for record in model.frames]
        summary.append("%s%s: %d beats, %d output bytes, %d units, status %s"
                       % (name, suffix, len(stream.words), count, len(units), statuses))
    return summary


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def case_workload():
    rng = random.Random(1001)
    services = selection(7, 33, 50)
    descriptor = Descriptor(72, 176, 0, services)
    stream = Stream(rng)
    stream.frame_setup(72, 176, 0, services)
    stream.frame_start()

    for number in range(3):
        subframes = []
        for service, size, units in ((3, 2400, 5), (7, 1000, 4), (12, 1800, 3), (20, 1500, 6),
                                     (33, 900, 5), (41, 2000, 2), (50, 1000, 6), (63, 1200, 4)):
            subframes.append(random_subframe(rng, service, size - 5 - 3 * units, units,
                                             padding=rng.randrange(0, 8)))
        content = FrameContent(subframes, sequence=number)
        frame = make_frame(rng, descriptor, content)

        avoid = set()
        if number == 1:
            erase_block(frame, rng, 5)
            erase_block(frame, rng, 17)
            avoid = set(range(40, 48)) | set(range(136, 144))
        capacity = (64 - len(avoid)) // 2
        for row in range(72):
            if rng.random() < 0.7:
                count = capacity if rng.random() < 0.2 else rng.randrange(1, capacity + 1)
                add_row_errors(frame, rng, row, count, avoid=avoid)
        assert "failed" not in row_outcomes(frame)
        stream.frame(frame)
    return [stream]


def case_worst_rows():
    rng = random.Random(1002)
    services = selection(1, 2, 9)
    descriptor = Descriptor(12, 176, 0, services)
    stream = Stream(rng)
    stream.frame_setup(12, 176, 0, services)
    stream.frame_start()

    def content(sequence):
        return FrameContent([
            random_subframe(rng, 1, 400, 3),
            random_subframe(rng, 4, 500, 2),
            random_subframe(rng, 2, 350, 4, padding=3),
            random_subframe(rng, 9, 300, 3),
        ], sequence=sequence)

    # Sixty-four erased columns, most of them in distinct data words
    frame = make_frame(rng, descriptor, content(0))
    data_columns = rng.sample(range(176), 56)
    parity_columns = rng.sample(range(176, 240), 8)
    erased = sorted(data_columns + parity_columns)
    erase_columns(frame, rng, erased[:40], whole=True, garbage=0.9)
    erase_columns(frame, rng, erased[40:], whole=False, garbage=0.9)
    assert row_outcomes(frame).count("failed") == 0
    stream.frame(frame)

    # Thirty-two errors in distinct words of every row
    frame = make_frame(rng, descriptor, content(1))
    for row in range(12):
        add_row_errors(frame, rng, row, 32, words_distinct=True)
    assert row_outcomes(frame) == ["corrected"] * 12
    stream.frame(frame)

    # One row over capacity among correctable rows
    frame = make_frame(rng, descriptor, content(2))
    for row in range(12):
        if row == 5:
            add_row_errors(frame, rng, row, 40)
        else:
            add_row_errors(frame, rng, row, rng.randrange(1, 33))
    outcomes = row_outcomes(frame)
    assert outcomes[5] == "failed" and outcomes.count("failed") == 1
    frame.check = False
    stream.frame(frame)

    # More erased columns than parity, so spoiled rows fail and clean rows
    # pass, with their data columns intact
    frame = make_frame(rng, descriptor, content(3))
    erased = sorted(rng.sample(range(176), 6)) + list(range(176, 240))
    erase_columns(frame, rng, erased, whole=False, garbage=0.0)
    for row in range(0, 12, 3):
        for column in rng.sample(range(176, 240), 10):
            frame.corrupt(row, column, rng)
    assert row_outcomes(frame) == ["failed", "clean", "clean"] * 4
    stream.frame(frame)

    # Rows that fail on a root past the 240 columns, each followed by a
    # correctable row on the same lane
    frame = make_frame(rng, descriptor, content(4))
    for row in range(12):
        if row % 2 == 0:
            add_virtual_error(frame, row, rng.randrange(1, 256))
        else:
            add_row_errors(frame, rng, row, rng.randrange(1, 33))
    assert row_outcomes(frame) == ["failed", "corrected"] * 6
    stream.frame(frame)

    # Sixty-four erased data columns with every byte spoiled, so that each
    # row fills the correction buffer and its last entry is a correction.
    # The columns fill words 0 to 3, 9 to 12, 18 to 21 and 27 to 30, which
    # lie in four banks of every row and keep the write-back longest.
    frame = make_frame(rng, descriptor, content(5))
    words = [start + step for start in (0, 9, 18, 27) for step in range(4)]
    erase_columns(frame, rng, [4 * word + lane for word in words for lane in range(4)],
                  whole=True, garbage=0.0)
    for row in range(12):
        for column in range(176):
            if frame.erasure[frame.position(row, column)]:
                frame.corrupt(row, column, rng)
    assert row_outcomes(frame) == ["corrected"] * 12
    stream.frame(frame)
    return [stream]


def case_reconfigure():
    rng = random.Random(1003)
    plans = [
        (Descriptor(72, 176, 0, selection(10, 11)), 16),
        (Descriptor(36, 240, 0, selection(11, 40)), 0),
        (Descriptor(18, 224, 1, selection(2, 10, 40)), 8),
        (Descriptor(24, 192, 0, selection(2)), 24),
    ]
    services_in_use = (2, 10, 11, 40, 5)

    frames = []
    for number, (descriptor, capacity) in enumerate(plans):
        size = descriptor.rows * descriptor.k
        subframes = []
        remaining = size - 6 - 3 * 5 - 40
        for service in services_in_use:
            share = remaining // 5 - rng.randrange(0, 30)
            units = rng.randrange(2, 6)
            subframes.append(random_subframe(rng, service, share - 5 - 3 * units, units))
        frame = make_frame(rng, descriptor, FrameContent(subframes, sequence=number))
        for row in range(descriptor.rows):
            if capacity and rng.random() < 0.5:
                add_row_errors(frame, rng, row, rng.randrange(1, capacity + 1))
        frames.append(frame)

    stream = Stream(rng)
    first = plans[0][0]
    stream.frame_setup(first.rows, first.k, first.rate, first.services)
    stream.frame_start()
    for number, frame in enumerate(frames):
        between = {}
        if number + 1 < len(frames):
            upcoming = frames[number + 1].descriptor
            decoy = Descriptor(rng.randrange(1, 73), 176, 1 - upcoming.rate, selection(5))

            def send(upcoming=upcoming, decoy=decoy):
                stream.frame_setup(decoy.rows, decoy.k, decoy.rate, decoy.services)
                stream.idle(3)
                stream.frame_setup(upcoming.rows, upcoming.k, upcoming.rate, upcoming.services)
            between[min(3, frame.descriptor.blocks - 1)] = send
        stream.frame(frame, between=between)
    return [stream]


def case_lanes_out_of_step():
    rng = random.Random(1004)
    descriptor = Descriptor(24, 224, 0, selection(6, 21, 22))
    stream = Stream(rng)
    stream.frame_setup(24, 224, 0, descriptor.services)
    stream.frame_start()

    for number in range(2):
        content = FrameContent([
            random_subframe(rng, 6, 1200, 4),
            random_subframe(rng, 21, 900, 3),
            random_subframe(rng, 30, 1500, 5),
            random_subframe(rng, 22, 1000, 6),
        ], sequence=number)
        frame = make_frame(rng, descriptor, content)
        erased = range(8, 16)
        for column in erased:
            for row in range(24):
                frame.erasure[frame.position(row, column)] = True
        for row in range(24):
            path = rng.choice(("clean", "erased", "errors", "both"))
            if path in ("erased", "both"):
                for column in rng.sample(list(erased), rng.randrange(1, 9)):
                    frame.corrupt(row, column, rng)
            if path in ("errors", "both"):
                add_row_errors(frame, rng, row, rng.randrange(1, 5), avoid=set(erased))
        assert "failed" not in row_outcomes(frame)
        stream.frame(frame)
    return [stream]


def case_blocks():
    rng = random.Random(1005)
    stream = Stream(rng, idle_rate=0.3)

    # A one-row frame ahead of the first frame start is dropped
    stream.frame_setup(1, 240, 0, selection(3))
    stream.block(random_bytes(rng, 240), [False] * 240)

    # Short and long blocks, decoded, with the first byte erased
    first = Descriptor(8, 176, 0, selection(3, 4))
    stream.frame_setup(8, 176, 0, first.services)
    stream.frame_start()
    content = FrameContent([
        random_subframe(rng, 3, 500, 3),
        random_subframe(rng, 4, 400, 4),
        random_subframe(rng, 8, 300, 2),
    ])
    frame = make_frame(rng, first, content)
    for row in range(8):
        add_row_errors(frame, rng, row, rng.randrange(0, 20))
    frame.erasure[0] = True
    stream.frame(frame, changes={1: 575, 2: 580})

    # Three rows, so parity padding revisits a bank every third cycle
    narrow = Descriptor(3, 192, 0, selection(3))
    stream.frame_setup(3, 192, 0, narrow.services)
    content = FrameContent([random_subframe(rng, 3, 400, 2)], sequence=4)
    frame = make_frame(rng, narrow, content)
    frame.erasure[frame.position(1, 86)] = True
    stream.frame(frame, changes={1: 50})

    # Short blocks without parity, so padding zeros reach the output
    second = Descriptor(6, 240, 0, selection(3))
    content = FrameContent([
        random_subframe(rng, 3, 1100, 2, types=[VIDEO, DATA]),
        random_subframe(rng, 9, 200, 2),
    ], sequence=1)
    frame = make_frame(rng, second, content, check=False)
    stream.frame_setup(6, 240, 0, second.services)
    stream.frame(frame, changes={0: 570, 1: 300})

    # Frame start in mid-frame abandons the frame
    third = Descriptor(6, 176, 1, selection(3, 9))
    stream.frame_setup(6, 176, 1, third.services)
    content = FrameContent([random_subframe(rng, 3, 600, 3), random_subframe(rng, 9, 300, 2)],
                           sequence=2)
    abandoned = make_frame(rng, Descriptor(8, 176, 1, third.services), content)
    stream.frame_setup(8, 176, 1, third.services)
    stream.frame(abandoned, stop_after=1)
    stream.frame_setup(6, 176, 1, third.services)
    stream.frame_start()

    # Rate 3/4 with a long block and a short last block
    content = FrameContent([random_subframe(rng, 9, 500, 3), random_subframe(rng, 3, 400, 2)],
                           sequence=3)
    frame = make_frame(rng, third, content)
    for row in range(6):
        add_row_errors(frame, rng, row, rng.randrange(0, 33))
    stream.frame(frame, changes={0: 870})

    # Frame start between two complete frames: no mark returns, so the next
    # frame is not new. Its fill carries a setup with unchanged fields.
    stream.frame_start()
    frame = make_frame(rng, third, small_content(rng, 6 * 176, (3, 9, 12), 4))
    stream.frame(frame, between={1: lambda: stream.frame_setup(6, 176, 1, third.services)})

    # Two setups in one fill
    def two_setups():
        stream.frame_setup(24, 176, 0, selection(3, 9))
        stream.frame_setup(24, 176, 0, selection(3, 12))

    frame = make_frame(rng, third, small_content(rng, 6 * 176, (3, 9, 12), 5))
    stream.frame(frame, between={1: two_setups})

    # A marked frame abandoned with no newer setup returns its mark
    fourth = Descriptor(24, 176, 0, selection(3, 12))
    abandoned = make_frame(rng, fourth, small_content(rng, 24 * 176, (3, 12, 20), 6))
    stream.frame(abandoned, stop_after=0)
    stream.frame_start()
    frame = make_frame(rng, fourth, small_content(rng, 24 * 176, (3, 12, 20), 7))
    stream.frame(frame)

    # A setup after the next frame's first block, while the parser still
    # reads the frame before, marks the frame after it
    fifth = Descriptor(5, 224, 0, selection(3, 12))
    frame = make_frame(rng, fourth, small_content(rng, 24 * 176, (3, 12, 20), 8))
    stream.frame(frame, between={1: lambda: stream.frame_setup(5, 224, 0, fifth.services)})

    # Invalid frame header on a new setup
    content = small_content(rng, 5 * 224, (3, 12, 20), 9)
    content.bad_crc = True
    stream.frame(make_frame(rng, fifth, content, check=False))

    # An abandoned frame with no mark returns none
    abandoned = make_frame(rng, fifth, small_content(rng, 5 * 224, (3, 12, 20), 10))
    stream.frame(abandoned, stop_after=1)
    stream.frame_start()
    stream.frame(make_frame(rng, fifth, small_content(rng, 5 * 224, (3, 12, 20), 11)))

    # One-row frames, announced by a setup that waits through a decode.
    # Each pair pads the second frame's short block at one write a cycle
    # while the parser reads the first frame 36 columns ahead, so both meet
    # in one bank. The parser skips the sub-frame that it would read on the
    # writer's previous visit to that bank, so the writer holds the
    # arbiter's turn there and the parser is granted first.
    stream.frame_setup(1, 240, 0, selection(3))
    one = Descriptor(1, 240, 0, selection(3))
    for number, (read, skipped, sent) in enumerate(((17, 54, 42), (10, 47, 56))):
        content = FrameContent([
            SubFrame(3, [Unit(VIDEO, random_bytes(rng, read))]),
            SubFrame(5, [Unit(VIDEO, random_bytes(rng, skipped))]),
            SubFrame(3, [Unit(DATA, random_bytes(rng, 199 - read - skipped))]),
        ], sequence=12 + 2 * number)
        stream.frame(make_frame(rng, one, content))
        content = FrameContent([SubFrame(3, [Unit(AUDIO, random_bytes(rng, 200))])],
                               sequence=13 + 2 * number)
        stream.frame(make_frame(rng, one, content, check=False), changes={0: sent})

    # No service selected on a new setup
    stream.frame_setup(2, 240, 0, 0)
    stream.frame(make_frame(rng, Descriptor(2, 240, 0, 0), small_content(rng, 2 * 240, (3, 12), 20)))

    # k codes. Each frame but the last meets a setup of another k in its
    # fill or its parse, so that its own code differs from the pending one
    # and the writer's when its status unit is written. The setup of k = 192
    # after the first frame's last block is taken while that frame is parsed.
    coded = Descriptor(6, 224, 0, selection(3, 12))
    stream.frame_setup(6, 224, 0, coded.services)
    frame = make_frame(rng, coded, small_content(rng, 6 * 224, (3, 12, 20), 21))
    for row in range(6):
        add_row_errors(frame, rng, row, rng.randrange(0, 9))
    stream.frame(frame)

    # Setup of k = 176 before the last block, long after the frame before
    # has been parsed
    filled = Descriptor(12, 192, 0, selection(3, 12))
    parsed = Descriptor(4, 176, 0, selection(3, 12))
    stream.frame_setup(12, 192, 0, filled.services)
    frame = make_frame(rng, filled, small_content(rng, 12 * 192, (3, 12, 20), 22))
    for row in range(12):
        add_row_errors(frame, rng, row, rng.randrange(0, 25))
    stream.frame(frame, between={filled.blocks - 1: lambda: stream.frame_setup(4, 176, 0, parsed.services)})

    # A setup of k = 240 right after the last block of a k = 176 frame waits
    # through its decode and is taken while the frame is parsed. Every
    # service of the frame is selected, so that its parse is long.
    following = Descriptor(8, 240, 0, selection(3, 12))
    frame = make_frame(rng, parsed, small_content(rng, 4 * 176, (3, 12), 23))
    for row in range(4):
        add_row_errors(frame, rng, row, rng.randrange(0, 33))
    stream.frame(frame)
    stream.frame_setup(8, 240, 0, following.services)
    stream.frame(make_frame(rng, following, small_content(rng, 8 * 240, (3, 12, 20), 24)))

    # The k = 240 frame is parsed while the next setup and the one inside
    # the next frame are taken. Invalid frame header at k = 176.
    invalid = Descriptor(5, 176, 0, selection(3, 12))
    last = Descriptor(3, 224, 0, selection(3, 12))
    stream.frame_setup(5, 176, 0, invalid.services)
    content = small_content(rng, 5 * 176, (3, 12), 25)
    content.bad_crc = True
    frame = make_frame(rng, invalid, content, check=False)
    stream.frame(frame, between={1: lambda: stream.frame_setup(3, 224, 0, last.services)})
    stream.frame(make_frame(rng, last, small_content(rng, 3 * 224, (3, 12), 26)))
    return [stream]


def small_content(rng, size, services, sequence):
    subframes = []
    budget = size - 6 - 3 * len(services) - 30
    for service in services:
        units = rng.randrange(2, 5)
        subframes.append(random_subframe(rng, service, budget // len(services) - 5 - 3 * units,
                                         units))
    return FrameContent(subframes, sequence=sequence)


# Idle lines after the frame that the mid-traffic reset meets in its decode.
# The testbench takes one idle line every two clk_core cycles, so the reset
# comes about DECODE_IDLE clk_core cycles after the frame's last byte.
DECODE_IDLE = 600


def case_mid_reset():
    rng = random.Random(1006)
    before = Descriptor(8, 192, 0, selection(12, 13))
    stream = Stream(rng, idle_rate=0.05)
    stream.frame_setup(8, 192, 0, before.services)
    stream.frame_start()
    frame = make_frame(rng, before, small_content(rng, 8 * 192, (12, 13, 14), 0))
    for row in range(8):
        add_row_errors(frame, rng, row, rng.randrange(0, 25))
    stream.frame(frame)
    cut = make_frame(rng, before, small_content(rng, 8 * 192, (12, 13, 14), 1))
    stream.frame(cut, stop_after=2, end_block=False)

    after = Descriptor(6, 176, 0, selection(13, 14))
    # The writer is unaligned after the reset, so a whole one-row frame sent
    # ahead of the frame start is dropped
    resumed = Stream(rng, idle_rate=0.05)
    resumed.frame_setup(1, 240, 0, after.services)
    resumed.block(random_bytes(rng, 240), [False] * 240)
    resumed.frame_start()
    resumed.frame_setup(6, 176, 0, after.services)
    for number in range(2):
        frame = make_frame(rng, after, small_content(rng, 6 * 176, (12, 13, 14), 2 + number))
        for row in range(6):
            add_row_errors(frame, rng, row, rng.randrange(0, 33))
        resumed.frame(frame)

    # The first part goes on after the second part is drawn, so that the
    # second part's draws stay as they were. The cut frame is completed,
    # with a setup before its last block, and a 4-row frame follows. The
    # testbench resets once half the input lines and half the output bytes
    # have passed, so the idle run after that frame holds the middle of the
    # input, and the reset falls in its decode. A 72-row frame that is never
    # sent makes up the second half.
    later = Descriptor(4, 176, 0, selection(12, 13))
    stream.resume(between={3: lambda: stream.frame_setup(4, 176, 0, later.services)})
    frame = make_frame(rng, later, small_content(rng, 4 * 176, (14, 20), 4))
    for row in range(4):
        add_row_errors(frame, rng, row, rng.randrange(0, 25))
    stream.frame(frame)
    middle = len(stream.words) + DECODE_IDLE // 2
    stream.idle(DECODE_IDLE)
    stream.frame_setup(72, 176, 0, later.services)
    stream.fill_to(make_frame(rng, Descriptor(72, 176, 0, later.services),
                              small_content(rng, 72 * 176, (12, 13), 5)), 2 * middle)
    return [stream, resumed]


def case_stalls():
    rng = random.Random(1007)
    stream = Stream(rng)
    first = Descriptor(72, 176, 0, selection(5, 9, 17))
    stream.frame_setup(72, 176, 0, first.services)
    stream.frame_start()
    # A lone unit in the first of four sub-frames starts the video reads on
    # tag 2, so the full FIFO stalls the parser on bytes of tag 1
    content = FrameContent([
        SubFrame(5, [Unit(VIDEO, random_bytes(rng, 5000))]),
        SubFrame(9, [Unit(AUDIO, random_bytes(rng, 3000)), Unit(DATA, random_bytes(rng, 3000)),
                     Unit(DATA, random_bytes(rng, 50))]),
        random_subframe(rng, 17, 300, 3),
        random_subframe(rng, 30, 1000, 2),
    ])
    frame = make_frame(rng, first, content)
    for row in range(72):
        if rng.random() < 0.3:
            add_row_errors(frame, rng, row, rng.randrange(1, 33))
    stream.frame(frame)

    second = Descriptor(72, 240, 0, selection(5, 9))
    stream.frame_setup(72, 240, 0, second.services)
    content = FrameContent([
        SubFrame(5, [Unit(VIDEO, random_bytes(rng, 3000)), Unit(AUDIO, random_bytes(rng, 5000))]),
        SubFrame(9, [Unit(DATA, random_bytes(rng, 5000)), Unit(VIDEO, random_bytes(rng, 200))]),
        random_subframe(rng, 40, 1500, 3),
    ], sequence=1)
    stream.frame(make_frame(rng, second, content))
    return [stream]


def case_headers():
    rng = random.Random(1008)
    stream = Stream(rng, idle_rate=0.02)
    services = selection(1, 2, 3, 4, 5, 6)
    descriptor = Descriptor(6, 176, 0, services)
    size = 6 * 176
    stream.frame_setup(6, 176, 0, services)
    stream.frame_start()

    # Sub-frame faults in a valid frame
    units_kept = SubFrame(1, [Unit(VIDEO, random_bytes(rng, 40)), Unit(DATA, []),
                              Unit(STATUS, random_bytes(rng, 25)), Unit(AUDIO, random_bytes(rng, 33)),
                              Unit(DATA, random_bytes(rng, 17))], count_high_bits=0x9)
    exact = SubFrame(2, [Unit(AUDIO, random_bytes(rng, 60)), Unit(VIDEO, random_bytes(rng, 1))])
    bad_crc = random_subframe(rng, 3, 80, 2)
    bad_crc.bad_crc = True
    too_long = random_subframe(rng, 4, 90, 3)
    too_long.units[1].declared_length = len(too_long.units[1].data) + 2
    unselected_bad = random_subframe(rng, 40, 70, 2)
    unselected_bad.bad_crc = True
    empty = SubFrame(5, raw=[])
    short = SubFrame(6, raw=[0x00, 0x11, 0x22])
    cramped = SubFrame(6, raw=[0x03, 0x00, 0x00, 0x10, 0x02, 0x00, 0x20])
    tail = random_subframe(rng, 2, 120, 3, padding=9)
    content = FrameContent([units_kept, exact, bad_crc, unselected_bad, too_long, empty, short,
                            cramped, tail], count_high_bits=0xC)
    frame = make_frame(rng, descriptor, content, check=False)
    stream.frame(frame)

    # Configuration packets to be ignored, between and within frames
    stream.packet([0x03] + [4, 176, 0] + [0xFF] * 8)
    stream.packet([0x00])
    stream.packet([0x01, 4, 176, 0, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF])
    stream.packet([0x01, 4, 176, 0, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0x00])
    stream.packet([0x01, 4, 176, 0] + [0xFF] * 8 + [0x00] * 4)
    for rows, k, rate in ((0, 176, 0), (73, 176, 0), (4, 200, 0), (4, 176, 2), (4, 0, 0)):
        stream.frame_setup(rows, k, rate, selection(40))

    # Frame header with a bad CRC
    content = small_content(rng, size, (1, 2, 3), 1)
    content.bad_crc = True
    frame = make_frame(rng, descriptor, content, check=False)
    stream.frame(frame, between={1: lambda: stream.packet([0x02, 0x00])})

    # Index lengths one byte over the payload
    content = small_content(rng, size, (1, 2), 2)
    used = 6 + 3 * 2 + sum(len(sub.content()) for sub in content.subframes)
    content.subframes[-1].declared_length = len(content.subframes[-1].content()) + size - used + 1
    frame = make_frame(rng, descriptor, content, check=False)
    stream.frame(frame)

    # Index lengths that fill the payload exactly
    content = small_content(rng, size, (1, 2), 3)
    used = 6 + 3 * 2 + sum(len(sub.content()) for sub in content.subframes)
    content.subframes[-1].padding = size - used
    stream.frame(make_frame(rng, descriptor, content))

    # No sub-frames
    stream.frame(make_frame(rng, descriptor, FrameContent([], sequence=4)))

    # Fifteen selected sub-frames, every header invalid
    subframes = []
    for number in range(15):
        sub = random_subframe(rng, 1 + number % 6, 30, 2)
        sub.bad_crc = True
        subframes.append(sub)
    frame = make_frame(rng, descriptor, FrameContent(subframes, sequence=5), check=False)
    stream.frame(frame)
    return [stream]


def case_reset_phases():
    rng = random.Random(1009)
    descriptor = Descriptor(4, 176, 0, selection(0, 63))
    size = 4 * 176

    stream = Stream(rng)
    stream.frame_setup(4, 176, 0, descriptor.services)
    stream.frame_start()
    for number in range(6):
        frame = make_frame(rng, descriptor, small_content(rng, size, (0, 63, 20), number))
        for row in range(4):
            add_row_errors(frame, rng, row, rng.randrange(0, 33))
        stream.frame(frame, tail="full" if number % 2 else "short")

    replay = Stream(rng)
    replay.frame_start()
    replay.frame_setup(4, 176, 0, descriptor.services)
    frame = make_frame(rng, descriptor, small_content(rng, size, (0, 63, 20), 9))
    for row in range(4):
        add_row_errors(frame, rng, row, rng.randrange(1, 33))
    replay.frame(frame)
    return [stream, replay]


def case_no_parity_and_rate():
    rng = random.Random(1010)
    stream = Stream(rng, idle_rate=0.05)
    stream.frame_start()

    plans = [
        (Descriptor(10, 240, 1, selection(7, 8)), "full", {}),
        (Descriptor(7, 240, 0, selection(8)), "full", {2: 600}),
        (Descriptor(5, 240, 1, 0), "short", {}),
        (Descriptor(13, 240, 0, selection(7, 8, 9)), "full", {}),
    ]
    for number, (descriptor, tail, changes) in enumerate(plans):
        stream.frame_setup(descriptor.rows, 240, descriptor.rate, descriptor.services)
        content = small_content(rng, descriptor.rows * 240, (7, 8, 9), number)
        frame = make_frame(rng, descriptor, content)
        if number == 3:
            for column in (0, 100, 239):
                frame.erasure[frame.position(rng.randrange(13), column)] = True
        stream.frame(frame, tail=tail, changes=changes)
    return [stream]


def exact_fit(content, size, last):
    """Pad the last sub-frame so that the sub-frames end on the payload's last byte."""
    used = 6 + 3 * len(content.subframes) + sum(len(sub.content()) for sub in content.subframes)
    last.padding += size - used


def case_protocol():
    rng = random.Random(1011)
    stream = Stream(rng)

    # Two k = 240 frames. The first fills F2 to its 512 words with data
    # units and its sub-frames reach the payload's last byte, so its status
    # unit waits in a full F2 while the parser's column is past 239.
    held = Descriptor(10, 240, 0, selection(20, 21))
    stream.frame_setup(10, 240, 0, held.services)
    stream.frame_start()
    loaded = SubFrame(20, [Unit(AUDIO, random_bytes(rng, 100)), Unit(DATA, random_bytes(rng, 1000)),
                           Unit(DATA, random_bytes(rng, 1040))])
    assert sum(1 + (len(unit.data) + 3) // 4 for unit in loaded.units if unit.type == DATA) == 512
    skipped = random_subframe(rng, 40, 200, 2)
    content = FrameContent([loaded, skipped], sequence=0)
    exact_fit(content, 10 * 240, skipped)
    stream.frame(make_frame(rng, held, content))
    stream.frame(make_frame(rng, held, small_content(rng, 10 * 240, (20, 21, 40), 1)))

    # A frame whose rows need their erasure flags, followed at once by a
    # frame start that waits behind its decode
    erased = Descriptor(12, 176, 0, selection(20, 21))
    stream.frame_setup(12, 176, 0, erased.services)
    frame = make_frame(rng, erased, small_content(rng, 12 * 176, (20, 21, 40), 2))
    erase_columns(frame, rng, sorted(rng.sample(range(240), 40)), whole=True, garbage=0.9)
    assert "failed" not in row_outcomes(frame)
    stream.frame(frame)
    stream.frame_start()

    # Corrections only in the last two rows, the last row's reaching into
    # the frame header, and the next frame at once
    late = Descriptor(12, 176, 0, selection(20, 21))
    frame = make_frame(rng, late, small_content(rng, 12 * 176, (20, 21, 40), 3))
    for column in range(4):
        frame.corrupt(11, column, rng)
    add_row_errors(frame, rng, 11, 28, words_distinct=True, avoid=range(4))
    add_row_errors(frame, rng, 10, 32, words_distinct=True)
    assert row_outcomes(frame) == ["clean"] * 10 + ["corrected"] * 2
    stream.frame(frame)

    # Selected video fills F0, so the transport port paces the parse and
    # the next frame's writer reaches the parser's column
    busy = Descriptor(24, 240, 0, selection(20, 21, 22))
    stream.frame_setup(24, 240, 0, busy.services)
    for number in range(2):
        subframes = [SubFrame(20, [Unit(VIDEO, random_bytes(rng, 1800)), Unit(AUDIO, random_bytes(rng, 60))]),
                     SubFrame(21, [Unit(DATA, random_bytes(rng, 60)), Unit(VIDEO, random_bytes(rng, 1800))]),
                     SubFrame(22, [Unit(VIDEO, random_bytes(rng, 1800))], padding=20)]
        content = FrameContent(subframes, sequence=4 + number)
        stream.frame(make_frame(rng, busy, content))
    return [stream]


def case_short_frames():
    rng = random.Random(1012)
    services = selection(4, 5)
    stream = Stream(rng)
    stream.frame_start()

    # Frames of one and two rows, mostly selected video, so that F0 fills
    # and the writer of each frame waits at the parser's column
    shape = None
    for number in range(16):
        rows = 1 + number % 2
        k = rng.choice((176, 192, 224, 240))
        if (rows, k) != shape:
            stream.frame_setup(rows, k, 0, services)
            shape = (rows, k)
        descriptor = Descriptor(rows, k, 0, services)
        size = rows * k
        first = rng.randrange(1, 3)
        second = rng.randrange(1, 3)
        share = size - 6 - 3 * 3 - (5 + 3 * first) - (5 + 3 * second) - 15 - rng.randrange(0, 8)
        video = share * 3 // 5
        content = FrameContent([
            random_subframe(rng, 4, video, first, types=[VIDEO] * first),
            SubFrame(9, [Unit(DATA, random_bytes(rng, 7))]),
            random_subframe(rng, 5, share - video, second),
        ], sequence=number)
        frame = make_frame(rng, descriptor, content)
        if k != 240:
            for row in range(rows):
                if rng.random() < 0.5:
                    add_row_errors(frame, rng, row, rng.randrange(1, (240 - k) // 2 + 1))
        assert "failed" not in row_outcomes(frame)
        stream.frame(frame)
    return [stream]


CASES = {
    "workload": case_workload,
    "worst_rows": case_worst_rows,
    "reconfigure": case_reconfigure,
    "lanes_out_of_step": case_lanes_out_of_step,
    "blocks": case_blocks,
    "mid_reset": case_mid_reset,
    "stalls": case_stalls,
    "headers": case_headers,
    "reset_phases": case_reset_phases,
    "no_parity_and_rate": case_no_parity_and_rate,
    "protocol": case_protocol,
    "short_frames": case_short_frames,
}


def main(argv):
    names = argv[1:] or list(CASES)
    for name in names:
        for line in write_case(name, CASES[name]()):
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
