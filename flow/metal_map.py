#!/usr/bin/env python3
# ===========================================================================
# metal_map.py : changed cones mapped onto spare cells
# ===========================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_diff import MASK, PATTERNS, Analysis, Netlist, read_liberty, stop_value_factory  # noqa: E402

# Output pin of each kind that a spare cluster holds
OUTPUT_PIN = {"mux2": "X", "and2": "X", "or2": "X", "nand2": "Y", "nor2": "Y", "xor2": "X",
              "inv": "Y", "buf": "X", "aoi21": "Y", "oai21": "Y"}

UPPER_LAYERS = {"via3", "met4", "via4", "met5"}
CLOCK_PINS = {"CLK", "GATE", "GATE_N", "clk0", "clk1"}

# Access point geometry of sky130hd, in DEF units: the li1-to-met1 via's
# met1 pad, the met1-to-met2 via's met2 pad, and the spacing on both layers
MET1_PAD = (145, 115)
MET2_PAD = (130, 160)
MCON_HALF = 85
SPACING = 140
MET1_TRACK = (170, 340)
MET2_TRACK = (230, 460)


# ---------------------------------------------------------------------------
# Library views
# ---------------------------------------------------------------------------
def read_lef_macros(path):
    """Size and li1 pin rectangles of each cell, in DEF units."""
    macros = {}
    macro = pin = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0, 0), "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin and layer == "li1":
                macro["pins"][pin].append(tuple(round(float(value) * 1000) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def read_tech_vias(path):
    """Rectangles of each fixed via of the technology LEF, by layer."""
    vias = {}
    via = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) > 1:
                via = vias.setdefault(words[1], {})
            elif via is None:
                continue
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                via.setdefault(layer, []).append(tuple(round(float(value) * 1000) for value in words[1:5]))
            elif words[0] == "END":
                via = None
    return vias


def place_rect(rect, origin, orient, size):
    x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------
def generated_via(line, layers):
    """Pads and cut array of a via that a rule generated, by layer."""
    def numbers(key, count):
        match = re.search(r"\+ %s((?: -?\d+){%d})" % (key, count), line)
        return [int(value) for value in match.group(1).split()] if match else None
    cut_x, cut_y = numbers("CUTSIZE", 2)
    space_x, space_y = numbers("CUTSPACING", 2) or (0, 0)
    bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
    rows, columns = numbers("ROWCOL", 2) or (1, 1)
    half_x = (columns * cut_x + (columns - 1) * space_x) // 2
    half_y = (rows * cut_y + (rows - 1) * space_y) // 2
    bottom, cut, top = layers
    return {bottom: (-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y),
            cut: (-half_x, -half_y, half_x, half_y),
            top: (-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)}


def unescape(name):
    return name.replace("\\", "")


class Layout:
    """Cells, ports, nets and each net's layers of a routed DEF."""

    def __init__(self, path):
        self.path = path
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.layers = {}
        self.vias = {}
        section = None
        net = None
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS "):
                    section = "components"
                    continue
                if line.startswith("PINS "):
                    section = "pins"
                    continue
                if line.startswith("NETS "):
                    section = "nets"
                    continue
                if line.startswith("VIAS "):
                    section = "vias"
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                if section == "components":
                    match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if match:
                        self.components[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))),
                                                           match.group(5))
                elif section == "pins":
                    match = re.match(r"\s*- (\S+) \+ NET (\S+)", line)
                    if match:
                        net_name = match.group(2)
                        pin_name = match.group(1)
                    match = re.search(r"\+ DIRECTION (\w+)", line)
                    if match:
                        self.ports[pin_name] = (net_name, match.group(1).lower())
                elif section == "vias":
                    match = re.match(r"\s*- (\S+) .*\+ LAYERS (\S+) (\S+) (\S+)", line)
                    if match:
                        self.vias[match.group(1)] = generated_via(line, match.group(2, 3, 4))
                elif section == "nets":
                    match = re.match(r"\s*- (\S+)", line)
                    if match:
                        net = match.group(1)
                        self.nets[net] = []
                        self.layers[net] = set()
                    if net is None:
                        continue
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                        if not re.match(r"-?\d+$", inst) and inst != "*":
                            self.nets[net].append((inst, pin))
                    for layer in re.findall(r"(?:ROUTED|FIXED|NEW|COVER) (\w+)", line):
                        self.layers[net].add(layer)
                    for via in re.findall(r"\) (\w+_PR\w*|via\w+)(?:\s|$)", line):
                        self.layers[net].add("via:" + via)
                    if line.rstrip().endswith(";"):
                        net = None

    def net_layers(self, net, tech_vias):
        layers = set()
        for item in self.layers.get(net, ()):
            if item.startswith("via:"):
                via = item[4:]
                layers |= set(tech_vias.get(via, {}).keys()) | set(self.vias.get(via, {}).keys())
            else:
                layers.add(item)
        return layers

    def netlist(self):
        """The layout as eco_diff's netlist: cells by master, pins by net."""
        netlist = Netlist.__new__(Netlist)
        netlist.ports = {}
        netlist.insts = {}
        netlist.assigns = {}
        port_nets = {}
        for port, (net, direction) in self.ports.items():
            netlist.ports[unescape(port)] = "output" if direction == "output" else "input"
            port_nets[net] = unescape(port)
        for net, pins in self.nets.items():
            name = port_nets.get(net, unescape(net))
            for inst, pin in pins:
                if inst == "PIN" or inst not in self.components:
                    continue
                master = self.components[inst][0]
                netlist.insts.setdefault(unescape(inst), (master, {}))[1][unescape(pin)] = name
        for inst, (master, _, _) in self.components.items():
            netlist.insts.setdefault(unescape(inst), (master, {}))
        return netlist

    def shapes(self, windows, tech_vias, layers=("met1", "met2")):
        """Rectangles on the given layers inside each window, by window."""
        bucket = 20000
        grid = {}
        for index, (x0, y0, x1, y1) in enumerate(windows):
            for gx in range(x0 // bucket, x1 // bucket + 1):
                for gy in range(y0 // bucket, y1 // bucket + 1):
                    grid.setdefault((gx, gy), []).append(index)
        found = [[] for _ in windows]
        widths = {"met1": 140, "met2": 140, "met3": 300, "met4": 300, "met5": 1600}

        def add(net, layer, rect):
            if layer not in layers:
                return
            hits = set()
            for gx in range(rect[0] // bucket, rect[2] // bucket + 1):
                for gy in range(rect[1] // bucket, rect[3] // bucket + 1):
                    hits.update(grid.get((gx, gy), ()))
            for index in hits:
                x0, y0, x1, y1 = windows[index]
                if rect[0] <= x1 and rect[2] >= x0 and rect[1] <= y1 and rect[3] >= y0:
                    found[index].append((net, layer, rect))

        section = None
        special = False
        net = None
        with open(self.path) as handle:
            for line in handle:
                if line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                    section = "nets"
                    special = line.startswith("SPECIALNETS")
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                if section != "nets":
                    continue
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                match = re.search(r"(?:ROUTED|FIXED|NEW|COVER|SHIELD) (\w+)\s+(\d+)?\s*(.*)", line)
                if not match or net is None:
                    continue
                layer = match.group(1)
                rest = match.group(3)
                width = int(match.group(2)) if special and match.group(2) else widths.get(layer, 140)
                points = []
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \d+)? \)", rest):
                    px = points[-1][0] if x == "*" else int(x)
                    py = points[-1][1] if y == "*" else int(y)
                    points.append((px, py))
                if not points:
                    continue
                half = width // 2
                for (ax, ay), (bx, by) in zip(points, points[1:]):
                    add(net, layer, (min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half))
                rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
                if rect:
                    x0, y0, x1, y1 = (int(value) for value in rect.groups())
                    add(net, layer, (points[0][0] + x0, points[0][1] + y0, points[0][0] + x1, points[0][1] + y1))
                via = re.search(r"\) (\w+)\s*;?\s*$", rest)
                if via and via.group(1) in tech_vias:
                    for via_layer, rects in tech_vias[via.group(1)].items():
                        for x0, y0, x1, y1 in rects:
                            add(net, via_layer, (points[-1][0] + x0, points[-1][1] + y0,
                                                 points[-1][0] + x1, points[-1][1] + y1))
                elif via and via.group(1) in self.vias:
                    for via_layer, (x0, y0, x1, y1) in self.vias[via.group(1)].items():
                        add(net, via_layer, (points[-1][0] + x0, points[-1][1] + y0,
                                             points[-1][0] + x1, points[-1][1] + y1))
                if line.rstrip().endswith(";") and not special:
                    net = None
        return found


# ---------------------------------------------------------------------------
# Pin access
# ---------------------------------------------------------------------------
def overlaps(a, b, gap=0):
    return a[0] - gap < b[2] and a[2] + gap > b[0] and a[1] - gap < b[3] and a[3] + gap > b[1]


def on_tracks(low, high, track):
    offset, pitch = track
    first = offset + -(-(low - offset) // pitch) * pitch
    return range(first, high + 1, pitch)


def access_points(pin_rects, shapes):
    """Free li1-to-met1 access points of a pin, with room to leave on met1
    or met2, where the rest of the layout stays as it is."""
    met1 = [rect for _, layer, rect in shapes if layer == "met1"]
    met2 = [rect for _, layer, rect in shapes if layer == "met2"]
    free = []
    for x0, y0, x1, y1 in pin_rects:
        xs = sorted(set(on_tracks(x0 + MCON_HALF, x1 - MCON_HALF, MET2_TRACK))
                    | set(on_tracks(x0 + MCON_HALF, x1 - MCON_HALF, MET1_TRACK)))
        for x in xs:
            for y in on_tracks(y0 + MCON_HALF, y1 - MCON_HALF, MET1_TRACK):
                pad = (x - MET1_PAD[0], y - MET1_PAD[1], x + MET1_PAD[0], y + MET1_PAD[1])
                if any(overlaps(pad, rect, SPACING) for rect in met1):
                    continue
                up = (x - MET2_PAD[0], y - MET2_PAD[1], x + MET2_PAD[0], y + MET2_PAD[1])
                via_free = not any(overlaps(up, rect, SPACING) for rect in met2)
                left = (x - 700, y - 70, x, y + 70)
                right = (x, y - 70, x + 700, y + 70)
                side_free = (not any(overlaps(left, rect, SPACING) for rect in met1)
                             or not any(overlaps(right, rect, SPACING) for rect in met1))
                if via_free or side_free:
                    free.append((x, y, "via1" if via_free else "met1"))
    return free


# ---------------------------------------------------------------------------
# Search
# ---------------------------------------------------------------------------
# Source functions are searched by value, each standing for every net that
# carries it. The new function of an endpoint is taken as a multiplexer
# that keeps the old function where its select is low.
def covers(value, required):
    return value & required == required


def solve(ends, values):
    """Data and select pairs of existing functions for each endpoint, or
    None where some endpoint has none."""
    mapping = []
    for end, old, target in ends:
        differ = (old ^ target) & MASK
        selects = [value for value in values if covers(value, differ)]
        pairs = []
        for data in values:
            if (data ^ target) & differ:
                continue
            wrong = (data ^ target) & ~differ & MASK
            pairs += [(data, select) for select in selects if select & wrong == 0]
        if not pairs:
            return None
        mapping.append({"end": end, "pairs": pairs})
    return mapping


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def spare_kind(name):
    match = re.match(r"(spare_\d+)_([a-z0-9]+?)(?:_\d+)?$", name)
    return match.groups() if match else (None, None)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description="maps a netlist change onto spare cells")
    parser.add_argument("--base", required=True, help="synthesized netlist of the start layout's RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the start layout")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--lef", required=True, help="cell LEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--seed", default="metal")
    parser.add_argument("--reject", action="append", default=[], help="spare cell not to use")
    parser.add_argument("--isolate", type=float, default=100.0, help="um beyond which a source net is buffered")
    parser.add_argument("--repeat", type=float, default=180.0, help="um between spare buffers on a long source")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = open(args.report, "w")

    def say(text):
        report.write(text + "\n")
        print(text)

    cells = {}
    for path in args.lib:
        read_liberty(path, cells)
    stop_value = stop_value_factory(args.seed)

    # Changed endpoints between the two synthesized netlists
    base = Analysis(Netlist(args.base), cells)
    new = Analysis(Netlist(args.new), cells)
    base_stops = base.stops()
    base_ends = base.endpoints()
    new_ends = new.endpoints()
    if set(base_ends) != set(new_ends):
        extra = sorted(set(new_ends) ^ set(base_ends))
        raise SystemExit("metal_map: the netlists differ in endpoints, which spare gates cannot give: %s" % extra[:10])
    changed = []
    for end in sorted(new_ends):
        old, _ = base.value(base_ends[end], stop_value, base_stops)
        target, fresh = new.value(new_ends[end], stop_value, base_stops)
        if fresh:
            raise SystemExit("metal_map: %s reads a register that the start layout lacks" % end)
        if old != target:
            changed.append((end, old, target))
    say("endpoints compared   %d" % len(new_ends))
    say("patterns             %d" % PATTERNS)
    say("changed endpoints    %d" % len(changed))
    for end, old, target in changed:
        say("  changed %-50s differs in %d patterns" % (end, bin(old ^ target).count("1")))
    if not changed:
        raise SystemExit("metal_map: no endpoint changed")

    # The start layout and the function of each of its nets
    tech_vias = read_tech_vias(args.tech_lef)
    macros = read_lef_macros(args.lef)
    layout = Layout(args.def_path)
    netlist = layout.netlist()
    start = Analysis(netlist, cells)
    db_net = {}
    for net in layout.nets:
        db_net[unescape(net)] = net
    for port, (net, _) in layout.ports.items():
        db_net[unescape(port)] = net

    ends = []
    for end, old, target in changed:
        inst, pin = end.split("/")
        master, pins = netlist.insts.get(inst, (None, {}))
        if pin not in pins:
            raise SystemExit("metal_map: %s is not in the start layout" % end)
        value, fresh = start.value(pins[pin], stop_value, base_stops)
        if fresh or value != old:
            raise SystemExit("metal_map: %s of the start layout does not compute the start RTL's function" % end)
        ends.append((end, old, target))

    # Usable source nets: logic of the start design, routed on met3 and below
    spare_nets = set()
    for inst, (master, pins) in netlist.insts.items():
        if inst.startswith("spare_"):
            spare_nets.update(pins.values())
    by_value = {}
    excluded_layers = {}
    for net in sorted(layout.nets):
        name = unescape(net)
        if name in spare_nets or name.startswith("clknet") or name.startswith("clk"):
            continue
        pins = layout.nets[net]
        if any(pin in CLOCK_PINS for _, pin in pins):
            continue
        value, fresh = start.value(name, stop_value, base_stops)
        if fresh or value in (0, MASK):
            continue
        upper = layout.net_layers(net, tech_vias) & UPPER_LAYERS
        if upper:
            excluded_layers.setdefault(value, []).append((net, sorted(upper)))
            continue
        by_value.setdefault(value, []).append(net)
    say("source functions     %d on nets with nothing above met3" % len(by_value))

    mapping = solve(ends, list(by_value))
    if mapping is None:
        for end, old, target in ends:
            differ = (old ^ target) & MASK
            near = [nets for value, nets in excluded_layers.items() if (value ^ target) & differ == 0]
            say("  %s: functions found only on nets above met3: %s" % (end, near[:4]))
        raise SystemExit("metal_map: no mapping onto the spare kinds from nets on met3 and below")
    say("mapping              a multiplexer of existing functions for each changed endpoint")

    # Spare cells, and where each new cell should stand
    spares = {}
    for inst, (master, origin, orient) in layout.components.items():
        cluster, kind = spare_kind(unescape(inst))
        if cluster and kind not in ("tie", "flop"):
            spares.setdefault(kind, []).append(inst)
    centre = {}
    for inst, (master, origin, orient) in layout.components.items():
        size = macros.get(master, {"size": (0, 0)})["size"]
        centre[inst] = (origin[0] + size[0] // 2, origin[1] + size[1] // 2)

    def net_points(net):
        return [centre[inst] for inst, _ in layout.nets[net] if inst in centre]

    end_net = {}
    for end, _, _ in ends:
        inst, pin = end.split("/")
        db_inst = inst.replace("[", "\\[").replace("]", "\\]")
        for net, pins in layout.nets.items():
            if (db_inst, pin) in pins:
                end_net[end] = (db_inst, pin, net)
                break
        else:
            raise SystemExit("metal_map: no net at %s in the DEF" % end)

    # Data and select of each multiplexer: the register that holds the
    # function where one does, one select for all where one serves
    registers = set()
    register_nets = set()
    for value, nets in by_value.items():
        for net in nets:
            if (start.stop_kind(unescape(net)) or "").startswith("pin:"):
                registers.add(value)
                register_nets.add(net)

    def pick_net(value, point):
        """The register's own output first, then the lightest and nearest net."""
        return min(by_value[value], key=lambda net: (
            net not in register_nets, len(layout.nets[net]),
            min([distance(point, p) for p in net_points(net)] or [10 ** 9]), net))

    shared = None
    for item in mapping:
        selects = {select for _, select in item["pairs"]}
        shared = selects if shared is None else shared & selects
    olds = {end: old for end, old, _ in ends}
    for item in mapping:
        pairs = item.pop("pairs")
        if shared:
            pairs = [pair for pair in pairs if pair[1] in shared]
        point = centre[end_net[item["end"]][0]]
        item["data"], item["select"] = min(pairs, key=lambda pair: (
            pair[0] not in registers, len(layout.nets[pick_net(pair[1], point)]), pair))
        item["select_free"] = olds[item["end"]] & item["select"] == 0
        say("  %s: %d data and select pairs, %s select" % (item["end"], len(pairs), "a shared" if shared else "its own"))

    # Output access of every spare gate in the start layout, where no net
    # reached the outputs, so that other nets' met1 may cover them
    pin_rects = {}
    for kind, insts in spares.items():
        for inst in insts:
            master, origin, orient = layout.components[inst]
            pin_rects[inst] = [place_rect(rect, origin, orient, macros[master]["size"])
                               for rect in macros[master]["pins"][OUTPUT_PIN[kind]]]
    names = sorted(pin_rects)
    windows = [(min(r[0] for r in pin_rects[inst]) - 1000, min(r[1] for r in pin_rects[inst]) - 1000,
                max(r[2] for r in pin_rects[inst]) + 1000, max(r[3] for r in pin_rects[inst]) + 1000)
               for inst in names]
    shapes = layout.shapes(windows, tech_vias)
    access = {inst: access_points(pin_rects[inst], found) for inst, found in zip(names, shapes)}
    blocked = sum(1 for inst in names if not access[inst])
    say("spare outputs        %d, %d of them without a free access point" % (len(names), blocked))
    for kind in sorted(spares):
        free = sum(1 for inst in spares[kind] if access[inst])
        say("  %-6s %4d of %4d with access" % (kind, free, len(spares[kind])))

    # The tie nets that each spare leaves, which are rerouted too
    cluster_ties = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            if inst in pin_rects:
                cluster_ties.setdefault(inst, {}).setdefault(net, []).append(pin)

    # Forms of one multiplexer on the kinds that the clusters hold. Where
    # the old function is low whenever the select is high, an AND-OR or an
    # AOI21 with an inverter serves as well.
    def forms(item):
        old, data, select = ("old", item["end"]), ("value", item["data"]), ("value", item["select"])
        found = [("mux2", [("mux2", {"A0": old, "A1": data, "S": select}, "end")])]
        if item["select_free"]:
            found.append(("and-or", [("and2", {"A": select, "B": data}, "inner"),
                                     ("or2", {"A": old, "B": ("cell", "inner")}, "end")]))
            found.append(("aoi-inv", [("aoi21", {"A1": select, "A2": data, "B1": old}, "inner"),
                                      ("inv", {"A": ("cell", "inner")}, "end")]))
        return found

    # Spares by pin access first and distance second, the form whose cells
    # stand nearest the endpoint, and one cell more only for 15 um less
    used = set(args.reject)
    rejected = {}
    tie_rejected = {}

    def nearest_spare(kind, point, taken):
        for span, inst in sorted((distance(point, centre[inst]), inst) for inst in spares.get(kind, [])):
            if inst in used or inst in taken:
                continue
            upper = [net for net in cluster_ties.get(inst, {}) if layout.net_layers(net, tech_vias) & UPPER_LAYERS]
            if upper:
                tie_rejected[inst] = (kind, span, upper)
                continue
            if not access[inst]:
                rejected[inst] = (kind, span)
                continue
            return inst, span
        return None, None

    plan = []
    for item in mapping:
        point = centre[end_net[item["end"]][0]]
        best = None
        for name, cells_of_form in forms(item):
            taken = []
            spans = []
            for kind, _, _ in cells_of_form:
                inst, span = nearest_spare(kind, point, taken)
                if inst is None:
                    break
                taken.append(inst)
                spans.append(span)
            else:
                cost = max(spans) + 15000 * (len(cells_of_form) - 1)
                say("  %s: %-8s %s, farthest %.1f um" % (item["end"], name, " ".join(taken), max(spans) / 1000.0))
                if best is None or cost < best[0]:
                    best = (cost, name, cells_of_form, taken, spans)
        if best is None:
            raise SystemExit("metal_map: no free spares for %s" % item["end"])
        used.update(best[3])
        plan.append((item, best))

    # Edits: spare inputs and outputs, endpoints
    edits = []
    sources = set()
    for item, (_, name, cells_of_form, taken, spans) in plan:
        db_inst, pin_name, old_net = end_net[item["end"]]
        if layout.net_layers(old_net, tech_vias) & UPPER_LAYERS:
            raise SystemExit("metal_map: %s at %s has wires above met3, which its reroute would change" % (old_net, item["end"]))
        nets = {}
        for (kind, _, output), inst in zip(cells_of_form, taken):
            nets[output] = "metal_" + re.sub(r"[^A-Za-z0-9]+", "_", unescape(inst)).strip("_")
        for (kind, inputs, output), inst, span in zip(cells_of_form, taken, spans):
            pins = {}
            for role, (source, value) in sorted(inputs.items()):
                if source == "old":
                    pins[role] = old_net
                elif source == "cell":
                    pins[role] = nets[value]
                else:
                    pins[role] = pick_net(value, centre[inst])
                    sources.add(pins[role])
            pins[OUTPUT_PIN[kind]] = nets[output]
            edits.append(["cell", inst, pins, "%s for %s, %.1f um" % (name, item["end"], span / 1000.0)])
        edits.append(["endpoint", db_inst, pin_name, nets["end"], old_net])

    # A source net whose nearest pin lies farther than --isolate from the
    # cell that it feeds reaches that cell through spare buffers: the first
    # beside its driver, so that the net's own loads keep their short wire,
    # and one more every --repeat um. A cluster's buffer serves, or its two
    # inverters in series where the buffer is taken or farther by 15 um.
    def repeater(point, toward, remaining):
        options = []
        buffer, span = nearest_spare("buf", point, [])
        if buffer is not None:
            options.append((span, [buffer]))
        first, span_first = nearest_spare("inv", point, [])
        if first is not None:
            second, span_second = nearest_spare("inv", point, [first])
            if second is not None:
                options.append((max(span_first, span_second) + 15000, [first, second]))
        if toward is not None:
            options = [option for option in options if distance(centre[option[1][0]], toward) < remaining]
        return min(options) if options else (None, None)

    escaped = {unescape(inst): inst for inst in layout.components}
    repeated = {}
    for edit in [edit for edit in edits if edit[0] == "cell"]:
        inst, pins = edit[1], edit[2]
        for role, net in sorted(pins.items()):
            if net not in sources:
                continue
            span = min(distance(centre[inst], point) for point in net_points(net))
            if span <= args.isolate * 1000:
                continue
            if net not in repeated:
                driver = escaped[start.driver[unescape(net)][0]]
                point = centre[driver]
                target = centre[inst]
                signal = net
                chain = []
                while True:
                    remaining = distance(point, target)
                    if chain and remaining <= args.repeat * 1000:
                        break
                    if chain:
                        step = args.repeat * 1000.0 / remaining
                        point = (int(point[0] + (target[0] - point[0]) * step), int(point[1] + (target[1] - point[1]) * step))
                    cost, cells_of_chain = repeater(point, target if chain else None, remaining)
                    if cells_of_chain is None:
                        raise SystemExit("metal_map: no free spare buffer on the way of %s" % net)
                    used.update(cells_of_chain)
                    for cell in cells_of_chain:
                        output = "metal_" + re.sub(r"[^A-Za-z0-9]+", "_", unescape(cell)).strip("_")
                        out_pin = OUTPUT_PIN["buf" if len(cells_of_chain) == 1 else "inv"]
                        chain.append(["cell", cell, {"A": signal, out_pin: output},
                                      "repeater %d of %s, %.1f um from %s" % (len(chain) + 1, net,
                                      distance(centre[cell], point) / 1000.0,
                                      "its driver " + driver if len(chain) == 0 else "its ideal place")])
                        signal = output
                    point = centre[cells_of_chain[-1]]
                edits[0:0] = chain
                repeated[net] = signal
            pins[role] = repeated[net]
            say("  %s/%s: %s lies %.1f um away, taken through spare buffers" % (inst, role, net, span / 1000.0))

    say("spares chosen")
    for edit in edits:
        if edit[0] != "cell":
            continue
        _, inst, pins, why = edit
        master = layout.components[inst][0]
        say("  %-28s %-26s %s, %d free access points" % (inst, master, why, len(access[inst])))
        for role, net in sorted(pins.items()):
            layers = sorted(layout.net_layers(net, tech_vias)) if net in layout.nets else ["new"]
            say("      %-3s %-50s %3s pins  %s" % (role, net, len(layout.nets.get(net, [])), " ".join(layers)))
        for net, tie_pins in sorted(cluster_ties.get(inst, {}).items()):
            say("      tie %-50s %3s pins  %s (leaves %s)" % (net, len(layout.nets[net]),
                " ".join(sorted(layout.net_layers(net, tech_vias))), " ".join(tie_pins)))

    say("spares passed over without a free output access point: %d" % len(rejected))
    for inst, (kind, span) in sorted(rejected.items(), key=lambda entry: entry[1][1]):
        say("  %-6s %-28s %6.1f um" % (kind, inst, span / 1000.0))
    say("spares passed over for a tie net above met3: %d" % len(tie_rejected))
    for inst, (kind, span, nets) in sorted(tie_rejected.items(), key=lambda entry: entry[1][1]):
        say("  %-6s %-28s %6.1f um  %s" % (kind, inst, span / 1000.0, " ".join(nets)))

    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/metal_map.py from %s and %s on %s\n" % (args.base, args.new, args.def_path))
        for edit in edits:
            if edit[0] == "cell":
                _, inst, pins, _ = edit
                out.write("lappend metal_cells [list {%s} %s {%s}]\n" % (
                    inst, layout.components[inst][0], " ".join("%s {%s}" % (pin, net) for pin, net in sorted(pins.items()))))
            else:
                _, inst, pin, net, old = edit
                out.write("lappend metal_endpoints [list {%s} %s {%s} {%s}]\n" % (inst, pin, net, old))
    report.close()


if __name__ == "__main__":
    main()
