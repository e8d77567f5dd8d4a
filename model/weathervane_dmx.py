# ---------------------------------------------------------------------------
# weathervane_dmx.py : untimed reference model of the block
# ---------------------------------------------------------------------------

import sys
from dataclasses import dataclass, field

from multiplex import STATUS, parse_payload
from rs_codec import N, decode_row

BLOCK_SIZES = (576, 864)
CODE_SIZES = (240, 224, 192, 176)
MAX_ROWS = 72

CMD_FRAME_SETUP = 0x01
CMD_FRAME_START = 0x02
FRAME_SETUP_LENGTH = 12
FRAME_START_LENGTH = 1

# Input beat word
IDLE = 0x800
PTYPE = 0x400
ERASURE = 0x200
BLOCK_END = 0x100

# Status bytes 4 to 7 are measured cycle counts
STATUS_TIMING_BYTES = (4, 5, 6, 7)


@dataclass(frozen=True)
class Descriptor:
    rows: int = MAX_ROWS
    k: int = 240
    rate: int = 0
    services: int = 0

    @property
    def block_size(self):
        return BLOCK_SIZES[self.rate]

    @property
    def frame_bytes(self):
        return N * self.rows

    @property
    def blocks(self):
        return -(-self.frame_bytes // self.block_size)


RESET_DESCRIPTOR = Descriptor()


def k_code(k):
    """Two-bit code of k, as the configuration unit holds it."""
    return CODE_SIZES.index(k)


@dataclass
class OutputUnit:
    type: int
    service: int
    data: list
    dont_care: tuple = ()


@dataclass
class FrameRecord:
    descriptor: Descriptor
    erased_columns: list
    outcomes: list = field(default_factory=list)
    header_valid: bool = True
    new_setup: bool = False
    invalid_subframes: int = 0
    units: list = field(default_factory=list)
    status: list = field(default_factory=list)

    @property
    def rows_failed(self):
        return self.outcomes.count("failed")

    @property
    def rows_corrected(self):
        return self.outcomes.count("corrected")


def decode_setup(packet):
    """Return the descriptor that a frame setup packet asks for, or None."""
    if len(packet) != FRAME_SETUP_LENGTH or packet[0] != CMD_FRAME_SETUP:
        return None
    rows, k, rate = packet[1], packet[2], packet[3]
    if not 1 <= rows <= MAX_ROWS or k not in CODE_SIZES or rate not in (0, 1):
        return None
    services = 0
    for n, byte in enumerate(packet[4:12]):
        services |= byte << (8 * n)
    return Descriptor(rows, k, rate, services)


class WeathervaneDmx:

    def __init__(self):
        self.reset()

    def reset(self):
        self.pending = RESET_DESCRIPTOR
        # Reset counts as a setup
        self.pending_new = True
        self.aligned = False
        self.packet = []
        self.frame = None
        self.outputs = []
        self.frames = []
        self.abandoned = 0
        self.dropped = 0

    # -----------------------------------------------------------------------
    # LDPC port
    # -----------------------------------------------------------------------

    def run(self, words):
        for word in words:
            if not word & IDLE:
                self.accept(bool(word & PTYPE), bool(word & ERASURE),
                            bool(word & BLOCK_END), word & 0xFF)
        return self.outputs

    def accept(self, ptype, erasure, block_end, data):
        if ptype:
            self.packet.append(data)
            if block_end:
                self._configure(self.packet)
                self.packet = []
        elif self.aligned:
            self._write(erasure, block_end, data)
        else:
            self.dropped += 1

    def _configure(self, packet):
        descriptor = decode_setup(packet)
        if descriptor is not None:
            self.pending = descriptor
            self.pending_new = True
        elif len(packet) == FRAME_START_LENGTH and packet[0] == CMD_FRAME_START:
            # An abandoned frame is never parsed, so its mark returns
            if self.frame is not None:
                self.abandoned += 1
                self.pending_new = self.pending_new or self.frame["new"]
            self.frame = None
            self.aligned = True

    # -----------------------------------------------------------------------
    # Writer
    # -----------------------------------------------------------------------

    def _write(self, erasure, block_end, data):
        if self.frame is None:
            descriptor = self.pending
            self.frame = {
                "descriptor": descriptor,
                "buffer": [0] * descriptor.frame_bytes,
                "erased": set(),
                "block": 0,
                "index": 0,
                "new": self.pending_new,
            }
            self.pending_new = False
        frame = self.frame
        descriptor = frame["descriptor"]
        size = descriptor.block_size

        if frame["index"] < size:
            self._store(frame, frame["block"] * size + frame["index"], data, erasure)
        else:
            self.dropped += 1
        frame["index"] += 1

        if not block_end:
            return

        # Short block padding
        for index in range(frame["index"], size):
            self._store(frame, frame["block"] * size + index, 0, True)

        frame["block"] += 1
        frame["index"] = 0
        if frame["block"] == descriptor.blocks:
            self.frame = None
            self._process(descriptor, frame["buffer"], frame["erased"], frame["new"])

    def _store(self, frame, position, data, erasure):
        descriptor = frame["descriptor"]
        if position >= descriptor.frame_bytes:
            self.dropped += 1
            return
        frame["buffer"][position] = data
        if erasure:
            frame["erased"].add(position // descriptor.rows)

    # -----------------------------------------------------------------------
    # Decode and parse
    # -----------------------------------------------------------------------

    def _process(self, descriptor, buffer, erased, new_setup=False):
        rows = descriptor.rows
        k = descriptor.k
        matrix = [[buffer[c * rows + r] for c in range(N)] for r in range(rows)]
        record = FrameRecord(descriptor, sorted(erased))
        record.new_setup = new_setup

        if k < N:
            for r in range(rows):
                result = decode_row(matrix[r], k, erased)
                matrix[r] = result.row
                record.outcomes.append(result.outcome)

        payload = [matrix[q % rows][q // rows] for q in range(rows * k)]
        parsed = parse_payload(payload, descriptor.services)
        record.header_valid = parsed.header_valid
        record.invalid_subframes = parsed.invalid_subframes
        for kind, service, data in parsed.units:
            unit = OutputUnit(kind, service, list(data))
            record.units.append(unit)
            self.outputs.append(unit)

        flags = ((0 if parsed.header_valid else 1) | (int(new_setup) << 1) | (k_code(k) << 2)
                 | (min(parsed.invalid_subframes, 15) << 4))
        record.status = [record.rows_failed, record.rows_corrected, len(erased), flags, 0, 0, 0, 0]
        self.outputs.append(OutputUnit(STATUS, 0, list(record.status), STATUS_TIMING_BYTES))
        self.frames.append(record)


# ---------------------------------------------------------------------------
# Transport port bytes
# ---------------------------------------------------------------------------

def expect_words(units):
    words = []
    for unit in units:
        for index, byte in enumerate(unit.data):
            word = (unit.type << 14) | ((unit.service & 0x3F) << 8) | byte
            if index == 0:
                word |= 1 << 16
            if index in unit.dont_care:
                word = (word & ~0xFF) | (1 << 17)
            words.append(word)
    return words


def main(argv):
    from case_files import read_input, write_expect
    if len(argv) != 3:
        print("usage: weathervane_dmx.py INPUT_HEX EXPECT_HEX", file=sys.stderr)
        return 2
    model = WeathervaneDmx()
    units = model.run(read_input(argv[1]))
    write_expect(argv[2], units, "model/weathervane_dmx.py")
    for number, record in enumerate(model.frames):
        print("frame %d: rows %d k %d failed %d corrected %d erased %d header %s invalid sub-frames %d units %d new setup %d"
              % (number, record.descriptor.rows, record.descriptor.k, record.rows_failed,
                 record.rows_corrected, len(record.erased_columns),
                 "valid" if record.header_valid else "invalid",
                 record.invalid_subframes, len(record.units), int(record.new_setup)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
