#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_cases.py : patched case files against the locked ones
# ---------------------------------------------------------------------------

import os
import sys

INPUT_SENTINEL = 0xFFF
EXPECT_SENTINEL = 0x3FFFF
STATUS = 3
NEW_SETUP = 0x02
CASE_FILES = ("input.hex", "expect.hex", "input2.hex", "expect2.hex")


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


def compare_input(locked_path, patched_path):
    """The patched stream starts with the locked one, word for word."""
    locked_title, locked = read_words(locked_path, INPUT_SENTINEL)
    patched_title, patched = read_words(patched_path, INPUT_SENTINEL)
    if patched_title != locked_title:
        raise Mismatch("%s: title line differs" % patched_path)
    if len(patched) < len(locked):
        raise Mismatch("%s: %d words, fewer than the locked %d" % (patched_path, len(patched), len(locked)))
    for index, (old, new) in enumerate(zip(locked, patched)):
        if old != new:
            raise Mismatch("%s word %d: %03X, locked %03X" % (patched_path, index + 1, new, old))
    return len(locked), len(patched) - len(locked)


def compare_expect(locked_path, patched_path):
    """Locked bytes reappear in order; only bit 1 of status byte 3 may change."""
    locked_title, locked = read_words(locked_path, EXPECT_SENTINEL)
    patched_title, patched = read_words(patched_path, EXPECT_SENTINEL)
    if patched_title != locked_title:
        raise Mismatch("%s: title line differs" % patched_path)
    if len(patched) < len(locked):
        raise Mismatch("%s: %d words, fewer than the locked %d" % (patched_path, len(patched), len(locked)))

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
        if status and unit_byte == 3 and difference == NEW_SETUP:
            marked += 1
            continue
        raise Mismatch("%s word %d: %05X, locked %05X (unit byte %d, %s)"
                       % (patched_path, index + 1, new, old, unit_byte,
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


def main(argv):
    if len(argv) != 3:
        print("usage: compare_cases.py LOCKED_CASES PATCHED_CASES", file=sys.stderr)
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
