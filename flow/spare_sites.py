#!/usr/bin/env python3
# ===========================================================================
# spare_sites.py : the netlist's spare clusters on another layout
# ===========================================================================

import argparse
import re
import sys

import numpy

from spare_cells import REACH, Area, cluster_sites, read_table


def netlist_clusters(path):
    with open(path) as netlist:
        text = netlist.read()
    names = sorted(set(re.findall(r"\b(spare_\d{3})_tie\b", text)))
    flops = set(re.findall(r"\b(spare_\d{3})_flop\b", text))
    if not names:
        sys.exit(f"spare_sites: {path} holds no spare cluster")
    return [(name, name in flops) for name in names]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--sites", required=True)
    args = parser.parse_args()

    # Every gap that holds rows is reached, because the repair places
    # cells in a gap that held no register when the table was made
    clusters = netlist_clusters(args.netlist)
    bins = read_table(args.table)
    area = Area(bins, every_gap=True)
    sites, placed = cluster_sites(bins, every_gap=True)
    if len(sites) > len(clusters):
        sys.exit(f"spare_sites: the layout needs {len(sites)} clusters to reach every row, "
                 f"and the netlist holds {len(clusters)}")

    lattice = len(sites)

    # Clusters left over go where registers are densest, one at a time at
    # the bin with most registers per cluster already within reach
    registers = [(item["cx"], item["cy"], item["registers"]) for item in bins if item["registers"]]
    while len(sites) < len(clusters):
        best = None
        for x, y, count in registers:
            near = sum(1 for sx, sy, _, _ in sites if abs(sx - x) + abs(sy - y) <= REACH)
            score = count / (1 + near)
            if best is None or score > best[0]:
                best = (score, x, y)
        if best is None:
            # A table without registers spreads them over the samples
            reach = numpy.full(len(area.points), numpy.inf)
            for sx, sy, _, _ in sites:
                reach = numpy.minimum(reach, area.distances(sx, sy))
            x, y = area.points[int(reach.argmax())]
        else:
            _, x, y = best
        near = area.distances(x, y)
        x, y = area.points[near.argmin()]
        region = str(area.regions[near.argmin()])
        flop = any(abs(rx - x) + abs(ry - y) <= REACH for rx, ry, _ in registers)
        sites.append((float(x), float(y), flop, region))

    # Flop clusters take the sites with registers within reach, most
    # registers first, so that no spare flop stands where no tree goes
    def weight(site):
        x, y = site[0], site[1]
        return sum(count for rx, ry, count in registers if abs(rx - x) + abs(ry - y) <= REACH)

    flop_count = sum(1 for _, flop in clusters if flop)
    ranked = sorted(range(len(sites)), key=lambda index: -weight(sites[index]))
    with_flop = set(ranked[:flop_count])
    if registers and any(weight(sites[index]) == 0 for index in with_flop):
        print(f"spare_sites: {sum(1 for index in with_flop if weight(sites[index]) == 0)} flop clusters "
              "stand with no register within reach")
    flop_sites = sorted((sites[index] for index in with_flop), key=lambda site: (round(site[1]), round(site[0])))
    plain_sites = sorted((sites[index] for index in range(len(sites)) if index not in with_flop),
                         key=lambda site: (round(site[1]), round(site[0])))

    with open(args.sites, "w") as table:
        table.write(f"{'cluster':<10} {'x_um':>8} {'y_um':>8} {'flop':>4}  region\n")
        for name, flop in clusters:
            x, y, _, region = (flop_sites if flop else plain_sites).pop(0)
            table.write(f"{name:<10} {x:8.1f} {y:8.1f} {int(flop):4d}  {region}\n")

    for region in sorted({site[3] for site in sites}):
        count = sum(1 for site in sites if site[3] == region)
        print(f"spare_sites: {region:<16} {count:3d} clusters")
    print(f"spare_sites: {len(clusters)} clusters, {lattice} of them on the lattice "
          f"({placed - lattice} of {placed} lattice sites left out as redundant)")


if __name__ == "__main__":
    main()
