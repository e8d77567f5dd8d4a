#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_cases.py : patched case files against earlier ones
# ---------------------------------------------------------------------------

import os
import sys

INPUT_SENTINEL = 0xFFF
EXPECT_SENTINEL = 0x3FFFF
STATUS = 3
NEW_SETUP = 0x02
K_CODE = 0x0C
CASE_FILES = ("input.hex", "expect.hex", "input2.hex", "expect2.hex")

# Input word and configuration packets, as the interface datasheet gives them
IDLE = 0x800
PTYPE = 0x400
BLOCK_END = 0x100
K_CODES = {240: 0, 224: 1, 192: 2, 176: 3}
BLOCK_SIZES = (576, 864)
EARLIER = "release 2.1"


class Mismatch(Exception):
    pass


def read_words(path, sentinel):
    if not os.path.isfile(path):
        raise Mismatch("%s is missing" % path)
    title = None
    words = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if text.startswith("//"):
                if number == 1:
                    title = text
                continue
            if not text:
                continue
            try:
                words.append(int(text, 16))
            except ValueError:
                raise Mismatch("%s line %d: '%s' is not a hex word" % (path, number, text))
    if not words or words[-1] != sentinel:
        raise Mismatch("%s does not end on its sentinel %X" % (path, sentinel))
    if sentinel in words[:-1]:
        raise Mismatch("%s holds its sentinel before the end" % path)
    return title, words[:-1]


def compare_input(locked_path, patched_path, label="locked"):
    """The patched stream starts with the locked one, word for word."""
    locked_title, locked = read_words(locked_path, INPUT_SENTINEL)
    patched_title, patched = read_words(patched_path, INPUT_SENTINEL)
    if patched_title != locked_title:
        raise Mismatch("%s: title line differs" % patched_path)
    if len(patched) < len(locked):
        raise Mismatch("%s: %d words, fewer than the %s %d" % (patched_path, len(patched), label, len(locked)))
    for index, (old, new) in enumerate(zip(locked, patched)):
        if old != new:
            raise Mismatch("%s word %d: %03X, %s %03X" % (patched_path, index + 1, new, label, old))
    return len(locked), len(patched) - len(locked)


def compare_expect(locked_path, patched_path, changeable=NEW_SETUP, label="locked"):
    """Locked bytes reappear in order; only the changeable bits of status byte 3 may change."""
    locked_title, locked = read_words(locked_path, EXPECT_SENTINEL)
    patched_title, patched = read_words(patched_path, EXPECT_SENTINEL)
    if patched_title != locked_title:
        raise Mismatch("%s: title line differs" % patched_path)
    if len(patched) < len(locked):
        raise Mismatch("%s: %d words, fewer than the %s %d" % (patched_path, len(patched), label, len(locked)))

    status_units = 0
    marked = 0
    unit_byte = 0
    for index, (old, new) in enumerate(zip(locked, patched)):
        unit_byte = 0 if old & 0x10000 else unit_byte + 1
        status = (old >> 14) & 0x3 == STATUS
        if status and unit_byte == 0:
            status_units += 1
        difference = old ^ new
        if difference == 0:
            continue
        if status and unit_byte == 3 and difference & ~changeable == 0:
            marked += 1
            continue
        raise Mismatch("%s word %d: %05X, %s %05X (unit byte %d, %s)"
                       % (patched_path, index + 1, new, label, old, unit_byte,
                          "status unit" if status else "type %d" % ((old >> 14) & 0x3)))

    # The appended part must begin a unit of its own
    if len(patched) > len(locked) and not patched[len(locked)] & 0x10000:
        raise Mismatch("%s word %d: the appended part does not start a unit"
                       % (patched_path, len(locked) + 1))
    return len(locked), len(patched) - len(locked), status_units, marked


def compare_case(locked_folder, patched_folder):
    lines = []
    for name in CASE_FILES:
        locked_path = os.path.join(locked_folder, name)
        patched_path = os.path.join(patched_folder, name)
        if not os.path.exists(locked_path):
            if os.path.exists(patched_path):
                raise Mismatch("%s has no locked counterpart" % patched_path)
            continue
        if name.startswith("input"):
            kept, added = compare_input(locked_path, patched_path)
            lines.append("%-12s %7d words kept, %6d appended" % (name, kept, added))
        else:
            kept, added, units, marked = compare_expect(locked_path, patched_path)
            lines.append("%-12s %7d words kept, %6d appended, %d of %d status units newly marked"
                         % (name, kept, added, marked, units))
    return lines


# ---------------------------------------------------------------------------
# k code of release 2.2 against release 2.1's cases
# ---------------------------------------------------------------------------

def frame_codes(words):
    """k code of each frame that the input completes, in the order of completion.

    The stream is followed as the writer follows it: packets of the datasheet's
    section 5, a descriptor taken at each frame's first data byte, and frames
    counted in block ends.
    """
    pending = (72, 0, 0)
    aligned = False
    packet = []
    frame = None
    codes = []
    for word in words:
        if word & IDLE:
            continue
        data = word & 0xFF
        if word & PTYPE:
            packet.append(data)
            if not word & BLOCK_END:
                continue
            if (len(packet) == 12 and packet[0] == 0x01 and 1 <= packet[1] <= 72
                    and packet[2] in K_CODES and packet[3] in (0, 1)):
                pending = (packet[1], K_CODES[packet[2]], packet[3])
            elif len(packet) == 1 and packet[0] == 0x02:
                frame = None
                aligned = True
            packet = []
            continue
        if not aligned:
            continue
        if frame is None:
            frame = [pending, 0]
        if word & BLOCK_END:
            frame[1] += 1
            rows, code, rate = frame[0]
            if frame[1] == -(-240 * rows // BLOCK_SIZES[rate]):
                codes.append(code)
                frame = None
    return codes


def status_codes(words):
    """Status byte 3 bits 3:2 of every status unit, with each unit's first word."""
    codes = []
    unit_byte = 0
    first = 0
    for index, word in enumerate(words):
        if word & 0x10000:
            unit_byte = 0
            first = index
        else:
            unit_byte += 1
        if (word >> 14) & 0x3 == STATUS and unit_byte == 3:
            codes.append(((word & K_CODE) >> 2, first))
    return codes


def check_codes(input_path, expect_path, kept_words):
    """Every status unit carries its frame's k code, and those past kept_words are appended."""
    _, inputs = read_words(input_path, INPUT_SENTINEL)
    _, expects = read_words(expect_path, EXPECT_SENTINEL)
    frames = frame_codes(inputs)
    reported = status_codes(expects)
    if len(reported) != len(frames):
        raise Mismatch("%s: %d status units, but the input completes %d frames"
                       % (expect_path, len(reported), len(frames)))
    appended = []
    for number, (frame, (code, first)) in enumerate(zip(frames, reported), 1):
        if code != frame:
            raise Mismatch("%s word %d: status unit %d reports k code %d, its frame has %d"
                           % (expect_path, first + 4, number, code, frame))
        if first >= kept_words:
            appended.append((number, code))
    return len(frames), appended


def frame_list(appended):
    numbers = [number for number, _ in appended]
    codes = ", ".join(str(code) for _, code in appended)
    if len(numbers) == 1:
        return "frame %d (k code %s)" % (numbers[0], codes)
    return "frames %d to %d (k codes %s)" % (numbers[0], numbers[-1], codes)


def compare_case_codes(earlier_folder, patched_folder):
    lines = []
    appended_frames = 0
    for suffix in ("", "2"):
        names = ["input%s.hex" % suffix, "expect%s.hex" % suffix]
        earlier_paths = [os.path.join(earlier_folder, name) for name in names]
        patched_paths = [os.path.join(patched_folder, name) for name in names]
        if not os.path.exists(earlier_paths[0]):
            if any(os.path.exists(path) for path in patched_paths):
                raise Mismatch("%s has no counterpart in %s" % (patched_paths[0], EARLIER))
            continue
        kept, added = compare_input(earlier_paths[0], patched_paths[0], EARLIER)
        lines.append("%-12s %7d words kept, %6d appended" % (names[0], kept, added))
        kept, added, units, recoded = compare_expect(earlier_paths[1], patched_paths[1], K_CODE, EARLIER)
        frames, appended = check_codes(patched_paths[0], patched_paths[1], kept)
        lines.append("%-12s %7d words kept, %6d appended, %d of %d status units recoded"
                     % (names[1], kept, added, recoded, units))
        if len(appended) != frames - units:
            raise Mismatch("%s: %d frames appended, but %d status units past the kept words"
                           % (patched_paths[1], frames - units, len(appended)))
        if appended:
            lines.append("%-12s appended %s" % ("", frame_list(appended)))
        appended_frames += len(appended)
    return lines, appended_frames


def main_codes(earlier_root, patched_root):
    cases = sorted(name for name in os.listdir(earlier_root)
                   if os.path.isfile(os.path.join(earlier_root, name, "input.hex")))
    extra = sorted(name for name in os.listdir(patched_root)
                   if os.path.isfile(os.path.join(patched_root, name, "input.hex")) and name not in cases)
    if not cases:
        print("FAIL: no case folder in %s" % earlier_root)
        return 1
    failures = 0
    appended = 0
    for name in extra:
        print("FAIL %s: no counterpart in %s" % (name, EARLIER))
        failures += 1
    for name in cases:
        try:
            lines, frames = compare_case_codes(os.path.join(earlier_root, name),
                                               os.path.join(patched_root, name))
        except Mismatch as error:
            print("FAIL %s: %s" % (name, error))
            failures += 1
            continue
        appended += frames
        print(name)
        for line in lines:
            print("  " + line)
    if failures:
        print("K CODE CHECK FAIL: %d of %d cases" % (failures, len(cases)))
        return 1
    print("K CODE CHECK PASS: %d cases, %d frames appended" % (len(cases), appended))
    return 0


def main(argv):
    if len(argv) == 4 and argv[1] == "--k-code":
        return main_codes(argv[2], argv[3])
    if len(argv) != 3:
        print("usage: compare_cases.py LOCKED_CASES PATCHED_CASES\n"
              "       compare_cases.py --k-code RELEASE_2.1_CASES RELEASE_2.2_CASES", file=sys.stderr)
        return 2
    locked_root, patched_root = argv[1], argv[2]
    cases = sorted(name for name in os.listdir(locked_root)
                   if os.path.isfile(os.path.join(locked_root, name, "input.hex")))
    extra = sorted(name for name in os.listdir(patched_root)
                   if os.path.isfile(os.path.join(patched_root, name, "input.hex")) and name not in cases)
    failures = 0
    if not cases:
        print("FAIL: no case folder in %s" % locked_root)
        return 1
    for name in extra:
        print("FAIL %s: no locked counterpart" % name)
        failures += 1
    for name in cases:
        try:
            lines = compare_case(os.path.join(locked_root, name), os.path.join(patched_root, name))
        except Mismatch as error:
            print("FAIL %s: %s" % (name, error))
            failures += 1
            continue
        print("%s" % name)
        for line in lines:
            print("  " + line)
    if failures:
        print("CASE CHECK FAIL: %d of %d cases" % (failures, len(cases)))
        return 1
    print("CASE CHECK PASS: %d cases" % len(cases))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
