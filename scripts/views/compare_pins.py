#!/usr/bin/env python3
# ===========================================================================
# compare_pins.py : pin order and abstract pins against a release
# ===========================================================================

import argparse
import difflib
import os
import re
import sys

DIFF_LINES = 40
EDGES = ("west", "south", "east", "north")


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


def table(lines, title, path):
    """Rows of the table with this title, split at the columns of its rules."""
    try:
        start = lines.index(f".. table:: {title}")
    except ValueError:
        sys.exit(f"compare_pins: {path} has no table '{title}'")
    rules = [index for index in range(start, len(lines)) if re.match(r"\s+=+( +=+)*\s*$", lines[index])][:3]
    if len(rules) != 3:
        sys.exit(f"compare_pins: table '{title}' of {path} is not closed")
    columns = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        rows.append([line[begin:end if number < len(columns) - 1 else None].strip()
                     for number, (begin, end) in enumerate(columns)])
    if not rows:
        sys.exit(f"compare_pins: table '{title}' of {path} is empty")
    return lines[rules[0] + 1].split(), rows


def order_along_edges(path):
    """Each signal pin's edge, order, name, direction and layer, and each
    supply's layer, direction, width and pitch, without positions."""
    lines = pin_order(path)
    heads, signals = table(lines, "Signal pins", path)
    if heads[:5] != ["Edge", "Order", "Pin", "Direction", "Layer"]:
        sys.exit(f"compare_pins: the signal pins of {path} have columns {heads}")
    heads, supplies = table(lines, "Supply pins", path)
    if heads[:5] != ["Net", "Use", "Layer", "Direction", "Straps"]:
        sys.exit(f"compare_pins: the supply pins of {path} have columns {heads}")
    return ([" ".join(row[:5]) for row in signals] +
            [" ".join(row[:4] + row[5:]) for row in supplies])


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


def lef_size(path):
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["SIZE"] and len(words) >= 4:
                return float(words[1]), float(words[3])
    sys.exit(f"compare_pins: {path} has no SIZE")


def shapes_along_edges(path):
    """The pin lines with every rectangle given as the edges that it
    touches and its size, so that a pin may move along its edge. A supply
    strap's length and count follow the outline, so a supply pin lists
    each kind of strap once, by its edges and width."""
    shapes, antennas, count = lef_pins(path)
    width, height = lef_size(path)
    supplies = {line.split(": ")[0] for line in shapes if re.search(r": USE (POWER|GROUND) ;$", line)}
    pins = {}
    for line in shapes:
        pin, text = line.split(": ", 1)
        lines = pins.setdefault(pin, [])
        words = text.split()
        if words[0] != "RECT":
            lines.append(line)
            continue
        if len(words) != 6:
            sys.exit(f"compare_pins: {path} has a rectangle that this check does not read: {line}")
        x1, y1, x2, y2 = (float(word) for word in words[1:5])
        touching = [edge for edge, hit in zip(EDGES, (x1 <= 0, y1 <= 0, x2 >= width, y2 >= height)) if hit]
        edges = "+".join(touching) or "inside"
        if pin in supplies:
            strap = f"{pin}: RECT {edges} width {min(x2 - x1, y2 - y1):.3f}"
            if strap not in lines:
                lines.append(strap)
        else:
            lines.append(f"{pin}: RECT {edges} {x2 - x1:.3f} x {y2 - y1:.3f}")
    return [line for lines in pins.values() for line in lines], antennas, count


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
parser.add_argument("--along-edges", action="store_true",
                    help="pins may move along their edges, and the outline may change")
options = parser.parse_args()
for path in options.pin_order + options.lef:
    if not os.path.isfile(path):
        sys.exit(f"compare_pins: {path} does not exist")

failed = []
released, built = options.pin_order
if options.along_edges:
    released_order, built_order = order_along_edges(released), order_along_edges(built)
    agreed = "has the edges, order, directions and layers of"
else:
    released_order, built_order = pin_order(released), pin_order(built)
    agreed = "equals"
if show(released_order, built_order, released, built):
    rows = sum(1 for line in pin_order(built) if re.match(r"\s+(west|south|east|north)\s+\d+\s", line))
    print(f"PASS pin order: {built} {agreed} {released}, {rows} signal pins")
else:
    failed.append("pin order")
    print(f"FAIL pin order: {built} differs from {released}")

released, built = options.lef
read = shapes_along_edges if options.along_edges else lef_pins
released_shapes, released_antennas, _ = read(released)
built_shapes, built_antennas, count = read(built)
if show(released_shapes, built_shapes, released, built):
    judged = "directions, uses, edges and shape sizes" if options.along_edges else "directions, uses and shapes"
    print(f"PASS abstract pins: the {count} pins of {built} have the {judged} of {released}")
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
