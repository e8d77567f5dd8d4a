#!/usr/bin/env python3
# ===========================================================================
# compare_pins.py : pin order and abstract pins against a release
# ===========================================================================

import argparse
import difflib
import re
import sys

DIFF_LINES = 40


# ---------------------------------------------------------------------------
# Pin order
# ---------------------------------------------------------------------------
def pin_order(path):
    """The written pin order without its generated header."""
    with open(path) as text:
        lines = text.read().splitlines()
    if lines[:1] == [".."]:
        end = lines.index("") if "" in lines else len(lines)
        lines = lines[end + 1:]
    if not any(line.strip().startswith("=====") for line in lines):
        sys.exit(f"compare_pins: {path} holds no table of pins")
    return lines


# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
def lef_pins(path):
    """Each pin's direction, use and shapes, one line each; its antenna figures apart."""
    shapes = []
    antennas = {}
    pin = None
    count = 0
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                count += 1
                continue
            if pin is None:
                continue
            if words == ["END", pin]:
                pin = None
                continue
            if words[0].startswith("ANTENNA"):
                antennas.setdefault(pin, []).append(" ".join(words))
                continue
            shapes.append(f"{pin}: {' '.join(words)}")
    if not count:
        sys.exit(f"compare_pins: {path} holds no PIN")
    return shapes, antennas, count


def show(released, built, released_path, built_path):
    """Prints a unified diff and tells whether the two agree."""
    diff = list(difflib.unified_diff(released, built, released_path, built_path, lineterm="", n=1))
    for line in diff[:DIFF_LINES]:
        print(line)
    if len(diff) > DIFF_LINES:
        print(f"... {len(diff) - DIFF_LINES} more lines of difference")
    return not diff


parser = argparse.ArgumentParser()
parser.add_argument("--pin-order", nargs=2, metavar=("RELEASED", "BUILT"), required=True)
parser.add_argument("--lef", nargs=2, metavar=("RELEASED", "BUILT"), required=True)
options = parser.parse_args()

failed = []
released, built = options.pin_order
if show(pin_order(released), pin_order(built), released, built):
    rows = sum(1 for line in pin_order(built) if re.match(r"\s+(west|south|east|north)\s+\d+\s", line))
    print(f"PASS pin order: {built} equals {released}, {rows} signal pins")
else:
    failed.append("pin order")
    print(f"FAIL pin order: {built} differs from {released}")

released, built = options.lef
released_shapes, released_antennas, _ = lef_pins(released)
built_shapes, built_antennas, count = lef_pins(built)
if show(released_shapes, built_shapes, released, built):
    print(f"PASS abstract pins: the {count} pins of {built} have the directions, uses and shapes of {released}")
else:
    failed.append("abstract pins")
    print(f"FAIL abstract pins: {built} differs from {released}")

# Antenna figures follow the nets behind the pins, which the ECO may load
changed = sorted(pin for pin in set(released_antennas) | set(built_antennas)
                 if released_antennas.get(pin) != built_antennas.get(pin))
if changed:
    print(f"note: antenna figures differ on {len(changed)} pins: {' '.join(changed[:8])}")

print(f"PINS {'FAIL: ' + ', '.join(failed) if failed else 'PASS'}")
sys.exit(1 if failed else 0)
