#!/usr/bin/env python3
# ===========================================================================
# power_sources.py : supply feed points at the met5 strap ends
# ===========================================================================

import os
import re
import sys

STRAP_LAYER = "met5"

# Clearance of a chip wire that continues a strap to the die edge, from the
# strap's edge: the widest met5 spacing of the layout (the clock rule's)
CLEARANCE_UM = 3.6

# Half the met5 width, by which a signal wire reaches past its points
HALF_WIDTH_UM = 0.8

# ---------------------------------------------------------------------------
# Arguments
# ---------------------------------------------------------------------------
if len(sys.argv) not in (3, 4):
    sys.exit("usage: power_sources.py FINAL.def SOURCES.toml [MAKE_TARGET]")
def_path, toml_path = sys.argv[1:3]
make_target = sys.argv[3] if len(sys.argv) == 4 else "power-sources"

# ---------------------------------------------------------------------------
# Wires of the DEF
# ---------------------------------------------------------------------------
units = None
die = None
section = None
net = None
straps = {}
uses = {}
others = []
special_wire = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (\S+) (\S+) \) \( (\S+) (\S+) \)")
signal_wire = re.compile(r"(?:ROUTED|NEW) (\S+)((?: \( [^)]* \))+)(?: (\S+))?")
point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")

# Each wire stands on a line of its own
with open(def_path) as layout:
    for line in layout:
        match = re.match(r"(SPECIALNETS|NETS|END SPECIALNETS|END NETS)\b", line)
        if match:
            section = None if match.group(1).startswith("END") else match.group(1)
            continue
        if section is None:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
            continue

        match = re.match(r"\s*- (\S+)", line)
        if match:
            net = match.group(1)

        # Supply straps
        if section == "SPECIALNETS":
            match = re.search(r"\+ USE (\S+)", line)
            if match:
                uses[net] = match.group(1)
            for layer, width, x1, y1, x2, y2 in special_wire.findall(line):
                if layer != STRAP_LAYER:
                    continue
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                straps.setdefault(net, []).append((int(x1), int(y1), int(x2), int(y2), int(width)))
            continue

        # Signal metal on met5, as boxes: segments, and vias from met4
        for layer, points, via in signal_wire.findall(line):
            corners = []
            for x, y in point.findall(points):
                x = corners[-1][0] if x == "*" else int(x)
                y = corners[-1][1] if y == "*" else int(y)
                corners.append((x, y))
            if layer == STRAP_LAYER or (via or "").startswith("M4M5"):
                xs = [x for x, _ in corners]
                ys = [y for _, y in corners]
                others.append((net, min(xs), min(ys), max(xs), max(ys)))

supplies = {net: shapes for net, shapes in straps.items() if uses.get(net) in ("POWER", "GROUND")}
if units is None or die is None:
    sys.exit(f"power_sources: {def_path} has no UNITS or DIEAREA")
if not supplies:
    sys.exit(f"power_sources: {def_path} has no {STRAP_LAYER} wire on a supply net")

# ---------------------------------------------------------------------------
# Strap ends
# ---------------------------------------------------------------------------
# Each strap runs east-west on one track. Pieces on one track are joined,
# and each end is fed half a strap width inside the wire, so that the feed
# point lies on metal of that strap alone.
die_west, die_south, die_east, die_north = die
reach = int(HALF_WIDTH_UM * units)
feeds = {}
blocked = []
gaps = []


def crossed(x_from, x_to, y, width):
    """Signal met5 in the way of a chip wire from the die edge to a strap end."""
    margin = width // 2 + int(CLEARANCE_UM * units)
    for name, x1, y1, x2, y2 in others:
        if x2 + reach < x_from or x1 - reach > x_to:
            continue
        if y2 + reach < y - margin or y1 - reach > y + margin:
            continue
        return name
    return None


for net, shapes in sorted(supplies.items()):
    tracks = {}
    for x1, y1, x2, y2, width in shapes:
        if y1 != y2:
            sys.exit(f"power_sources: {net} has a {STRAP_LAYER} wire that is not east-west at x {x1 / units}")
        west, east = min(x1, x2), max(x1, x2)
        span = tracks.setdefault(y1, [west, east, width])
        span[0] = min(span[0], west)
        span[1] = max(span[1], east)
    points = []
    for y, (west, east, width) in sorted(tracks.items()):
        gaps.append((west - die_west, die_east - east))
        inset = width // 2
        for edge, x, x_from, x_to in (("west", west + inset, die_west, west),
                                      ("east", east - inset, east, die_east)):
            signal = crossed(x_from, x_to, y, width)
            if signal:
                blocked.append((net, edge, x, y, signal))
            else:
                points.append((x, y))
    feeds[net] = points

# ---------------------------------------------------------------------------
# TOML for the sign-off configuration
# ---------------------------------------------------------------------------
west_gap = max(gap[0] for gap in gaps) / units
east_gap = max(gap[1] for gap in gaps) / units
with open(toml_path, "w") as toml:
    toml.write("# " + "=" * 75 + "\n")
    toml.write(f"# {os.path.basename(toml_path)} : supply feed points at the met5 strap ends\n")
    toml.write("# " + "=" * 75 + "\n")
    toml.write("\n")
    toml.write(f"# Generated by scripts/power_sources.py (make {make_target}) from the\n")
    toml.write("# final DEF. Each supply is fed at both ends of each of its met5 straps,\n")
    toml.write("# the only places that the chip grid can reach. The straps end up to\n")
    toml.write(f"# {west_gap:.2f} um inside the west die edge and {east_gap:.2f} um inside the east one.\n")
    if blocked:
        toml.write("# Ends left out, since signal metal on met5 lies between them and the die edge:\n")
        for net, edge, x, y, signal in blocked:
            toml.write(f"#   {net} {edge} end at ({x / units:.3f}, {y / units:.3f}), crossed by {signal}\n")
    toml.write("\n")
    toml.write("[power]\n")
    for net, points in feeds.items():
        toml.write(f"sources.{net} = [\n")
        for x, y in points:
            toml.write(f"  [\"{STRAP_LAYER}\", {x / units:.3f}, {y / units:.3f}],\n")
        toml.write("]\n")

for net, points in feeds.items():
    print(f"{net}: {len(points)} feed points")
for net, edge, x, y, signal in blocked:
    print(f"{net}: {edge} end at ({x / units:.3f}, {y / units:.3f}) left out, crossed by {signal}")
print(f"strap ends up to {west_gap:.2f} um inside the west die edge and {east_gap:.2f} um inside the east one")
print(f"written {toml_path}")
