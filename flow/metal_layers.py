#!/usr/bin/env python3
# ===========================================================================
# metal_layers.py : routing layers of the rerouted nets
# ===========================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_map import UPPER_LAYERS, Layout, read_tech_vias  # noqa: E402

ORDER = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]


def main():
    parser = argparse.ArgumentParser(description="lists the layers of each rerouted net before and after")
    parser.add_argument("--old", required=True, help="DEF of the start layout")
    parser.add_argument("--new", required=True, help="DEF of the changed layout")
    parser.add_argument("--changes", required=True, help="change log of the stage")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rerouted = []
    with open(args.changes) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "rerouted_net":
                rerouted.append(fields[1])
    if not rerouted:
        raise SystemExit("metal_layers: %s names no rerouted net" % args.changes)

    tech_vias = read_tech_vias(args.tech_lef)
    old = Layout(args.old)
    new = Layout(args.new)
    upper = []
    with open(args.report, "w") as out:
        out.write("%-40s %-42s %s\n" % ("Net", "Release 2.1 layers", "Layers now"))
        for net in rerouted:
            if net not in new.nets:
                raise SystemExit("metal_layers: %s is not in %s" % (net, args.new))
            before = old.net_layers(net, tech_vias) if net in old.nets else set()
            after = new.net_layers(net, tech_vias)
            if not after:
                raise SystemExit("metal_layers: %s has no wire in %s" % (net, args.new))
            line = "%-40s %-42s %s" % (net, " ".join(layer for layer in ORDER if layer in before) or "(new)",
                                      " ".join(layer for layer in ORDER if layer in after))
            if (before | after) & UPPER_LAYERS:
                upper.append(net)
                line += "  ABOVE MET3"
            out.write(line + "\n")
        out.write("\n%d rerouted nets, %d with wires on via3 or above\n" % (len(rerouted), len(upper)))
        verdict = "FAIL" if upper else "PASS"
        out.write("METAL LAYERS %s: %s\n" % (verdict, " ".join(upper) if upper else "every rerouted net stays on met3 and below"))
    sys.exit(1 if upper else 0)


if __name__ == "__main__":
    main()
