#!/usr/bin/env python3
# ===========================================================================
# spare_cells.py : spare clusters added to the synthesized netlist
# ===========================================================================

import argparse
import re
import sys

import numpy

# ---------------------------------------------------------------------------
# Cluster contents
# ---------------------------------------------------------------------------
# Smallest drive of each function. The flop is the design's scan flop with
# asynchronous reset. Every input is tied low but the reset, tied high.
CLUSTER = [
    ("flop",  "sky130_fd_sc_hd__sdfrtp_1", 1),
    ("nand2", "sky130_fd_sc_hd__nand2_1",  2),
    ("nor2",  "sky130_fd_sc_hd__nor2_1",   2),
    ("and2",  "sky130_fd_sc_hd__and2_0",   1),
    ("or2",   "sky130_fd_sc_hd__or2_0",    1),
    ("xor2",  "sky130_fd_sc_hd__xor2_1",   1),
    ("inv",   "sky130_fd_sc_hd__inv_1",    2),
    ("buf",   "sky130_fd_sc_hd__buf_1",    1),
    ("mux2",  "sky130_fd_sc_hd__mux2_1",   1),
    ("aoi21", "sky130_fd_sc_hd__a21oi_1",  1),
    ("oai21", "sky130_fd_sc_hd__o21ai_0",  1),
]
TIE = "sky130_fd_sc_hd__conb_1"
CLOCK_MUX = r"\u_clock_reset.u_core_mux.u_cell"

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------
# Registers must lie within 150 um (Manhattan, cell centres) of a cluster.
# Where a unit without a fence lands depends on small changes (the lane's
# key equation moved 1.8 mm between two placements that differed only in
# the spares), so the clusters cover every bin that rows reach, not only
# those that held registers. The area is sampled every 5 um and every
# sample is held within 140 um of a site, which leaves 5 um for the
# sampling and 5 um for a cluster's centre against its site.
REACH = 140.0
SAMPLE = 5.0


def read_table(path):
    bins = []
    with open(path) as table:
        for line in table:
            if line.startswith("#") or line.startswith("x_um"):
                continue
            fields = line.split(None, 10)
            bins.append({
                "x": float(fields[0]), "y": float(fields[1]),
                "cells": int(fields[2]), "registers": int(fields[3]),
                "cx": float(fields[4]), "cy": float(fields[5]),
                "rows": tuple(float(value) for value in fields[6:10]),
                "region": fields[10].strip(),
            })
    return bins


class Area:
    """Samples of the bins that rows reach, with their bins' registers"""

    def __init__(self, bins, every_gap=False):
        # Gaps between SRAMs count only where registers stood in them,
        # unless every gap's rows are to be reached
        points, regions, registers = [], [], []
        for item in bins:
            if item["region"] == "between SRAMs" and not item["registers"] and not every_gap:
                continue
            x0, y0, x1, y1 = item["rows"]
            for x in numpy.arange(x0 + SAMPLE / 2, x1, SAMPLE):
                for y in numpy.arange(y0 + SAMPLE / 2, y1, SAMPLE):
                    points.append((x, y))
                    regions.append(item["region"])
                    registers.append(item["registers"])
        self.points = numpy.array(points)
        self.regions = numpy.array(regions)
        self.registers = numpy.array(registers)

    def distances(self, x, y):
        return numpy.abs(self.points[:, 0] - x) + numpy.abs(self.points[:, 1] - y)


def lattice_sites(area, phase_x, phase_y):
    """A checkerboard lattice of pitch REACH puts every point within REACH
    of a lattice point. Points off the area move to its nearest sample."""
    sites = []
    low = area.points.min(axis=0) - REACH
    high = area.points.max(axis=0) + REACH
    for i in range(int(low[0] // REACH), int(high[0] // REACH) + 1):
        for j in range(int(low[1] // REACH), int(high[1] // REACH) + 1):
            if (i + j) % 2:
                continue
            x, y = i * REACH + phase_x, j * REACH + phase_y
            near = area.distances(x, y)
            if near.min() > REACH:
                continue
            if near.min() > SAMPLE:
                x, y = area.points[near.argmin()]
            sites.append((float(x), float(y)))

    # Samples that snapping left out take a site at the sample that reaches
    # most of them
    reach = numpy.full(len(area.points), numpy.inf)
    for x, y in sites:
        reach = numpy.minimum(reach, area.distances(x, y))
    while (reach > REACH).any():
        missed = numpy.flatnonzero(reach > REACH)
        first = missed[reach[missed].argmax()]
        candidates = numpy.flatnonzero(area.distances(*area.points[first]) <= REACH)
        gains = [(area.distances(*area.points[index])[missed] <= REACH).sum() for index in candidates]
        x, y = area.points[candidates[int(numpy.argmax(gains))]]
        sites.append((float(x), float(y)))
        reach = numpy.minimum(reach, area.distances(x, y))
    return sites


def cluster_sites(bins, every_gap=False):
    area = Area(bins, every_gap)

    # The lattice's offset is the one of sixteen that needs fewest sites
    phases = [(REACH * i / 4, REACH * j / 4) for i in range(4) for j in range(4)]
    sites = min((lattice_sites(area, *phase) for phase in phases), key=len)

    # A site whose samples all lie within reach of others goes, the one
    # that covers fewest registers first
    covers = numpy.array([area.distances(x, y) <= REACH for x, y in sites])
    kept = list(range(len(sites)))
    for index in sorted(kept, key=lambda index: area.registers[covers[index]].sum()):
        others = covers[[k for k in kept if k != index]].any(axis=0)
        if others[covers[index]].all():
            kept.remove(index)

    # A cluster holds a flop only where the table has registers within reach
    # of its site. A spare flop is a clock sink, and one in a stretch with
    # no register (the clock corner, the north end of the west strip, the
    # east ends of the channels) drew its tap's tree out by up to 1.6 mm,
    # which left an SRAM clock pin of that tree 1.3 ns early (run int_01).
    registers = [(item["cx"], item["cy"], item["registers"]) for item in bins if item["registers"]]
    result = []
    for index in kept:
        x, y = sites[index]
        region = str(area.regions[area.distances(x, y).argmin()])
        near = sum(count for rx, ry, count in registers if abs(rx - x) + abs(ry - y) <= REACH)
        result.append((x, y, near > 0, region))
    return result, len(sites)


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
def read_pins(lef_path, masters):
    pins = {}
    master = None
    pin = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1] if words[1] in masters else None
                if master:
                    pins[master] = []
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                direction = words[1]
            elif master and pin and words[0] == "USE" and words[1] in ("SIGNAL", "CLOCK"):
                pins[master].append((pin, direction))
            elif master and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    missing = [name for name in masters if not pins.get(name)]
    if missing:
        sys.exit(f"spare_cells: no pins for {' '.join(missing)} in {lef_path}")
    return pins


def clock_root(netlist):
    match = re.search(re.escape(CLOCK_MUX) + r"\s*\((.*?)\);", netlist, re.S)
    if not match:
        sys.exit(f"spare_cells: the netlist has no {CLOCK_MUX}")
    output = re.search(r"\.X\(\s*(\S+?)\s*\)", match.group(1))
    if not output:
        sys.exit(f"spare_cells: {CLOCK_MUX} drives no net")
    net = output.group(1)
    return net + " " if net.startswith("\\") else net


def cluster_text(name, flop, pins, clock):
    low, high = f"{name}_tie_lo", f"{name}_tie_hi"
    lines = [f"  wire {low};", f"  wire {high};",
             f"  {TIE} {name}_tie (.HI({high}), .LO({low}));"]
    for kind, master, count in CLUSTER:
        if kind == "flop" and not flop:
            continue
        for index in range(count):
            instance = f"{name}_{kind}_{index}" if count > 1 else f"{name}_{kind}"
            ties = []
            for pin, direction in pins[master]:
                if direction != "INPUT":
                    continue
                net = clock if pin == "CLK" else high if pin == "RESET_B" else low
                ties.append(f".{pin}({net})")
            lines.append(f"  {master} {instance} ({', '.join(ties)});")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sites", required=True)
    args = parser.parse_args()

    sites, placed = cluster_sites(read_table(args.table))
    sites.sort(key=lambda site: (round(site[1]), round(site[0])))

    with open(args.netlist) as source:
        netlist = source.read()
    clock = clock_root(netlist)
    pins = read_pins(args.lef, {master for _, master, _ in CLUSTER} | {TIE})

    added = []
    with open(args.sites, "w") as table:
        table.write(f"{'cluster':<10} {'x_um':>8} {'y_um':>8} {'flop':>4}  region\n")
        for number, (x, y, flop, region) in enumerate(sites):
            name = f"spare_{number:03d}"
            table.write(f"{name:<10} {x:8.1f} {y:8.1f} {int(flop):4d}  {region}\n")
            added += cluster_text(name, flop, pins, clock)

    end = netlist.rstrip().rfind("endmodule")
    if end < 0:
        sys.exit(f"spare_cells: {args.netlist} has no endmodule")
    first_line = netlist.index("\n") + 1
    with open(args.out, "w") as out:
        out.write(netlist[:first_line])
        out.write(f"/* spare clusters added by flow/spare_cells.py from {args.table} */\n")
        out.write(netlist[first_line:end])
        out.write("\n".join(added) + "\n")
        out.write(netlist[end:])

    cells = sum(1 for line in added if line.startswith("  sky130_"))
    flops = sum(1 for site in sites if site[2])
    for region in sorted({site[3] for site in sites}):
        count = sum(1 for site in sites if site[3] == region)
        print(f"spare_cells: {region:<16} {count:3d} clusters")
    print(f"spare_cells: {len(sites)} clusters ({placed - len(sites)} of {placed} left out as redundant),"
          f" {cells} cells, {flops} flops on {clock.strip()}")


if __name__ == "__main__":
    main()
