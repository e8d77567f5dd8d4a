# ---------------------------------------------------------------------------
# multiplex.py : multiplex frame building and parsing
# ---------------------------------------------------------------------------

from dataclasses import dataclass, field

from crc32 import crc_bytes, crc32_mpeg2

VIDEO = 0
AUDIO = 1
DATA = 2
STATUS = 3


@dataclass
class Unit:
    type: int
    data: list
    declared_length: int = None       # index length, when it differs from data

    @property
    def length(self):
        return len(self.data) if self.declared_length is None else self.declared_length


@dataclass
class SubFrame:
    service: int
    units: list = field(default_factory=list)
    padding: int = 0
    bad_crc: bool = False
    count_high_bits: int = 0
    declared_length: int = None       # index length, when it differs from the bytes laid down
    raw: list = None                  # bytes laid down instead of a built header and units

    def content(self, rng=None):
        if self.raw is not None:
            return list(self.raw)
        header = [(self.count_high_bits << 4) | len(self.units)]
        for unit in self.units:
            header += [unit.type & 0x3, (unit.length >> 8) & 0xFF, unit.length & 0xFF]
        crc = crc_bytes(header)
        if self.bad_crc:
            crc[3] ^= 0x01
        body = header + crc
        for unit in self.units:
            body += list(unit.data)
        body += _filler(self.padding, rng)
        return body

    def length(self, rng=None):
        if self.declared_length is not None:
            return self.declared_length
        return len(self.content(rng))


@dataclass
class FrameContent:
    subframes: list = field(default_factory=list)
    sequence: int = 0
    count_high_bits: int = 0
    bad_crc: bool = False
    count_override: int = None        # sub-frame count written in the header


def _filler(count, rng):
    if rng is None:
        return [0] * count
    return [rng.randrange(256) for _ in range(count)]


def build_payload(content, size, rng=None):
    """Lay out a frame header, its sub-frames and padding in size bytes."""
    bodies = [sub.content(rng) for sub in content.subframes]
    lengths = [sub.declared_length if sub.declared_length is not None else len(body)
               for sub, body in zip(content.subframes, bodies)]
    count = len(content.subframes) if content.count_override is None else content.count_override
    header = [content.sequence & 0xFF, (content.count_high_bits << 4) | (count & 0xF)]
    for sub, length in zip(content.subframes, lengths):
        header += [sub.service & 0x3F, (length >> 8) & 0xFF, length & 0xFF]
    crc = crc_bytes(header)
    if content.bad_crc:
        crc[0] ^= 0x80
    payload = header + crc
    for body in bodies:
        payload += body
    if len(payload) > size:
        raise ValueError("frame content of %d bytes exceeds payload of %d" % (len(payload), size))
    payload += _filler(size - len(payload), rng)
    return payload


# ---------------------------------------------------------------------------
# Parser
# ---------------------------------------------------------------------------

@dataclass
class ParseResult:
    header_valid: bool
    invalid_subframes: int = 0
    units: list = field(default_factory=list)     # (type, service, bytes)


def _be16(data, offset):
    return (data[offset] << 8) | data[offset + 1]


def _crc_matches(data, start, covered):
    end = start + covered
    expected = crc32_mpeg2(data[start:end])
    found = (data[end] << 24) | (data[end + 1] << 16) | (data[end + 2] << 8) | data[end + 3]
    return expected == found


def parse_payload(payload, services):
    size = len(payload)
    count = payload[1] & 0xF
    header_length = 6 + 3 * count
    entries = []
    for m in range(count):
        base = 2 + 3 * m
        entries.append((payload[base] & 0x3F, _be16(payload, base + 1)))

    total = header_length + sum(length for _, length in entries)
    if not _crc_matches(payload, 0, 2 + 3 * count) or total > size:
        return ParseResult(False)

    result = ParseResult(True)
    offset = header_length
    for service, length in entries:
        if (services >> service) & 1:
            units = _parse_subframe(payload, offset, length)
            if units is None:
                result.invalid_subframes += 1
            else:
                result.units += [(kind, service, data) for kind, data in units]
        offset += length
    return result


def _parse_subframe(payload, start, length):
    # A sub-frame shorter than its own header is invalid whatever its bytes
    # hold, so the header is never read past the sub-frame's end.
    if length < 1:
        return None
    count = payload[start] & 0xF
    header_length = 5 + 3 * count
    if length < header_length:
        return None
    entries = []
    for u in range(count):
        base = start + 1 + 3 * u
        entries.append((payload[base] & 0x3, _be16(payload, base + 1)))
    if not _crc_matches(payload, start, 1 + 3 * count):
        return None
    if header_length + sum(unit_length for _, unit_length in entries) > length:
        return None

    units = []
    offset = start + header_length
    for kind, unit_length in entries:
        if kind != STATUS and unit_length > 0:
            units.append((kind, payload[offset:offset + unit_length]))
        offset += unit_length
    return units
