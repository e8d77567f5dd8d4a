#!/usr/bin/env python3
# ===========================================================================
# eco_diff.py : changed registers and their cones between two netlists
# ===========================================================================

import argparse
import hashlib
import re
import sys

sys.setrecursionlimit(200000)

# Random patterns per stop point, evaluated at once as one wide integer
PATTERNS = 8192
MASK = (1 << PATTERNS) - 1

# Pins that carry a clock into a sequential cell or a macro
CLOCK_PINS = {"CLK", "GATE_N", "clk0", "clk1"}

# Pins of a new register that hang on a tree of the start layout, joined
# after placement to the nearest register that shares the net
TREE_PINS = {"CLK", "RESET_B", "SET_B"}


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
class PinSet(set):
    """Pin names, where a bus name stands for each of its bits."""

    def __contains__(self, pin):
        return set.__contains__(self, pin) or set.__contains__(self, pin.split("[")[0])


class PinMap(dict):
    def __contains__(self, pin):
        return dict.__contains__(self, pin) or dict.__contains__(self, pin.split("[")[0])

    def get(self, pin, default=None):
        if dict.__contains__(self, pin):
            return dict.get(self, pin)
        return dict.get(self, pin.split("[")[0], default)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = PinSet()
        self.outputs = PinMap()
        self.sequential = False

    @property
    def opaque(self):
        """Registers, ties and macros: their outputs are stop points."""
        return (self.sequential or not self.inputs
                or any(function is None for function in self.outputs.values()))


def read_liberty(path, cells):
    cell_re = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
    pin_re = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)')
    dir_re = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    func_re = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    seq_re = re.compile(r'^\s*(ff|latch|statetable)\s*\(')
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = cell_re.match(line)
            if match:
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                pin = None
                continue
            if cell is None:
                continue
            match = pin_re.match(line)
            if match:
                pin = match.group(1)
                continue
            match = dir_re.match(line)
            if match and pin:
                if match.group(1) == "output":
                    cell.outputs.setdefault(pin, None)
                else:
                    cell.inputs.add(pin)
                continue
            match = func_re.match(line)
            if match and pin in cell.outputs:
                cell.outputs[pin] = match.group(1)
                continue
            if seq_re.match(line):
                cell.sequential = True


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "ZERO", expression)
    return compile("(" + expression + ") & MASK", text, "eval")


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
def clean(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.ports = {}
        for match in re.finditer(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
            for name in match.group(5).split(","):
                name = name.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports["%s[%d]" % (name, bit)] = match.group(1)
                else:
                    self.ports[name] = match.group(1)
        self.insts = {}
        for match in re.finditer(r"^\s*(sky130\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.M | re.S):
            pins = {}
            for conn in re.finditer(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", match.group(3)):
                value = conn.group(2)
                if value.startswith("{"):
                    bits = [clean(bit) for bit in value.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (conn.group(1), index)] = bit
                else:
                    pins[conn.group(1)] = clean(value)
            self.insts[clean(match.group(2))] = (match.group(1), pins)
        self.assigns = {}
        for match in re.finditer(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body, re.M):
            self.assigns[clean(match.group(1))] = clean(match.group(2))


class Analysis:
    """Each net of one netlist as a function of the stop points."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        for name, (master, pins) in netlist.insts.items():
            for pin, net in pins.items():
                if pin in cells[master].outputs:
                    self.driver[net] = (name, pin)
        self.values = {}
        self.new_stop = {}

    def resolve(self, net):
        while net in self.netlist.assigns:
            net = self.netlist.assigns[net]
        return net

    def stop_kind(self, net):
        """The stop point that drives a net, or None for a gate."""
        if net in self.netlist.ports and self.netlist.ports[net] == "input":
            return "port:" + net
        if net not in self.driver:
            return "open:" + net
        inst, pin = self.driver[net]
        master = self.cells[self.netlist.insts[inst][0]]
        if master.opaque:
            if master.outputs.get(pin) in ("1", "0"):
                return "tie:" + master.outputs[pin]
            return "pin:%s/%s" % (inst, pin)
        return None

    def value(self, net, stop_value, known_stops):
        net = self.resolve(net)
        if net in self.values:
            return self.values[net], self.new_stop[net]
        stop = self.stop_kind(net)
        if stop is not None:
            if stop.startswith("tie:"):
                result = (MASK if stop == "tie:1" else 0, False)
            else:
                result = (stop_value(stop), stop not in known_stops)
        else:
            inst, pin = self.driver[net]
            master, pins = self.netlist.insts[inst]
            cell = self.cells[master]
            scope = {"MASK": MASK, "ZERO": 0}
            fresh = False
            for input_pin in cell.inputs:
                if input_pin in pins:
                    scope[input_pin], touched = self.value(pins[input_pin], stop_value, known_stops)
                    fresh = fresh or touched
            function = cell.outputs.get(pin)
            if function is None:
                raise SystemExit("eco_diff: %s (%s) pin %s has no function" % (inst, master, pin))
            result = (eval(compile_function(function), scope), fresh)
        self.values[net] = result[0]
        self.new_stop[net] = result[1]
        return result

    def stops(self):
        found = set()
        for name, (master, pins) in self.netlist.insts.items():
            cell = self.cells[master]
            if cell.opaque:
                for pin in pins:
                    if pin in cell.outputs and cell.outputs.get(pin) not in ("1", "0"):
                        found.add("pin:%s/%s" % (name, pin))
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                found.add("port:" + port)
        return found

    def endpoints(self):
        """Data and control inputs of registers and macros, and output ports."""
        found = {}
        for name, (master, pins) in self.netlist.insts.items():
            cell = self.cells[master]
            if cell.opaque and cell.inputs:
                for pin, net in pins.items():
                    if pin in cell.inputs and pin not in CLOCK_PINS:
                        found["%s/%s" % (name, pin)] = net
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                found["port:" + port] = port
        return found


def stop_value_factory(seed):
    cache = {}

    def stop_value(stop):
        if stop not in cache:
            digest = b""
            counter = 0
            while len(digest) * 8 < PATTERNS:
                digest += hashlib.sha256(("%s|%s|%d" % (seed, stop, counter)).encode()).digest()
                counter += 1
            cache[stop] = int.from_bytes(digest[:PATTERNS // 8], "little")
        return cache[stop]
    return stop_value


# ---------------------------------------------------------------------------
# Cone of the changed endpoints in the new netlist
# ---------------------------------------------------------------------------
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+$")


def smallest(master, cells):
    """The copy starts at the smallest drive, and repair sizes it up."""
    match = re.match(r"(.*)_(\d+)$", master)
    if match:
        for drive in ("1", "0", "2"):
            candidate = "%s_%s" % (match.group(1), drive)
            if candidate in cells:
                return candidate
    return master


class Copy:
    """Gates of the new netlist to copy, and how each of their nets is found."""

    def __init__(self, new, base, stop_value, base_stops, new_registers, start_nets):
        self.new = new
        self.base = base
        self.stop_value = stop_value
        self.base_stops = base_stops
        self.new_registers = set(new_registers)
        self.gates = []
        self.refs = {}
        self.reused = {}
        self.table = {}
        if start_nets:
            for net in sorted(base.driver):
                if base.stop_kind(net) is not None or database_name(net) not in start_nets:
                    continue
                value, fresh = base.value(net, stop_value, base_stops)
                if not fresh and value not in (0, MASK):
                    self.table.setdefault(value, net)

    def reference(self, net):
        net = self.new.resolve(net)
        if net in self.refs:
            return self.refs[net]
        stop = self.new.stop_kind(net)
        if stop is not None:
            if stop.startswith("pin:"):
                inst, pin = stop[4:].split("/")
                if inst in self.new_registers:
                    ref = "new:" + database_name(net)
                else:
                    ref = "pin:%s/%s" % (database_name(inst), pin)
            else:
                ref = stop
            self.refs[net] = ref
            return ref
        value, fresh = self.new.value(net, self.stop_value, self.base_stops)
        if not fresh and value in self.table:
            ref = "net:" + database_name(self.table[value])
            self.reused[net] = self.table[value]
        elif not fresh and value in (0, MASK):
            ref = "tie:1" if value == MASK else "tie:0"
        else:
            inst, _ = self.new.driver[net]
            master, pins = self.new.netlist.insts[inst]
            if BUFFER.match(master):
                ref = self.reference(pins["A"])
            else:
                ref = "new:" + database_name(net)
                self.refs[net] = ref
                for pin in sorted(self.new.cells[master].inputs):
                    if pin in pins:
                        self.reference(pins[pin])
                self.gates.append(inst)
        self.refs[net] = ref
        return ref


def read_def_nets(path):
    """Names of the signal nets of a DEF, as the database spells them."""
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1])
    return names


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the start layout's synthesis")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--start-def", required=True, help="DEF of the start layout, whose nets may be reused")
    parser.add_argument("--no-reuse", action="store_true", help="copy whole cones, reusing no start net")
    parser.add_argument("--tcl", required=True, help="edit list for the netlist stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.lib:
        read_liberty(path, cells)
    base = Analysis(Netlist(args.base), cells)
    new = Analysis(Netlist(args.new), cells)
    base_stops = base.stops()
    new_stops = new.stops()
    stop_value = stop_value_factory(args.seed)

    base_ends = base.endpoints()
    new_ends = new.endpoints()
    removed = sorted(end for end in base_ends if end not in new_ends)
    new_registers = sorted({end.split("/")[0] for end in new_ends
                            if not end.startswith("port:") and end not in base_ends})
    changed = []
    for end in sorted(new_ends):
        if end not in base_ends:
            changed.append((end, "new"))
            continue
        old_value, _ = base.value(base_ends[end], stop_value, base_stops)
        new_value, touched = new.value(new_ends[end], stop_value, base_stops)
        if touched:
            changed.append((end, "reads a new register"))
        elif old_value != new_value:
            differing = bin(old_value ^ new_value).count("1")
            changed.append((end, "differs in %d of %d patterns" % (differing, PATTERNS)))

    if removed:
        raise SystemExit("eco_diff: the new netlist lacks endpoints of the base: %s" % ", ".join(removed[:10]))

    # Cone gates, new registers and the nets between them
    start_nets = set() if args.no_reuse else read_def_nets(args.start_def)
    copy = Copy(new, base, stop_value, base_stops, new_registers, start_nets)
    for end, _ in changed:
        copy.reference(new_ends[end])
    for name in new_registers:
        master, pins = new.netlist.insts[name]
        for pin, net in pins.items():
            if pin in cells[master].inputs and pin not in TREE_PINS:
                copy.reference(net)
    gates = copy.gates

    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/eco_diff.py from %s and %s\n" % (args.base, args.new))
        for name in new_registers + gates:
            master, pins = new.netlist.insts[name]
            kind = "register" if name in new_registers else "gate"
            connections = []
            for pin, net in sorted(pins.items()):
                if pin in CLOCK_PINS or (kind == "register" and pin in TREE_PINS):
                    continue
                if pin in cells[master].outputs:
                    connections += [pin, "new:" + database_name(new.resolve(net))]
                else:
                    connections += [pin, copy.reference(net)]
            size = master if kind == "register" else smallest(master, cells)
            out.write("lappend eco_cells [list %s %s %s %s]\n" % (
                kind, tcl_word(database_name(name)), size, tcl_word(" ".join(tcl_word(c) for c in connections))))
        for end, why in changed:
            if end.split("/")[0] in new_registers:
                continue
            if end.startswith("port:"):
                target = end
            else:
                inst, pin = end.split("/")
                target = "%s/%s" % (database_name(inst), pin)
            out.write("lappend eco_endpoints [list %s %s]\n" % (tcl_word(target), tcl_word(copy.reference(new_ends[end]))))
        # Registers of the start layout on the same clock and reset nets
        users = {}
        for name, (master, pins) in new.netlist.insts.items():
            if cells[master].sequential and name in base.netlist.insts:
                for pin in TREE_PINS & set(pins):
                    users.setdefault(new.resolve(pins[pin]), []).append((name, pin))
        for name in new_registers:
            master, pins = new.netlist.insts[name]
            for pin in sorted(TREE_PINS & set(pins)):
                peers = sorted(users.get(new.resolve(pins[pin]), []))
                if not peers:
                    raise SystemExit("eco_diff: no register of the start layout shares %s of %s" % (pin, name))
                out.write("lappend eco_tree_pins [list %s %s %s]\n" % (
                    tcl_word(database_name(name)), pin,
                    tcl_word(" ".join(tcl_word(database_name(peer) + "/" + peer_pin) for peer, peer_pin in peers))))

    with open(args.report, "w") as out:
        out.write("endpoints compared  %d\n" % len(new_ends))
        out.write("patterns            %d\n" % PATTERNS)
        out.write("changed endpoints   %d\n" % len(changed))
        out.write("new registers       %d\n" % len(new_registers))
        out.write("cone gates          %d\n" % len(gates))
        out.write("start nets reused   %d\n" % len(copy.reused))
        for end, why in changed:
            out.write("changed  %-60s %s\n" % (end, why))
        for name in new_registers:
            out.write("register %-60s %s\n" % (name, new.netlist.insts[name][0]))
        for name in gates:
            out.write("gate     %-60s %s\n" % (name, new.netlist.insts[name][0]))
        for net, base_net in sorted(copy.reused.items()):
            out.write("reused   %-60s %s\n" % (net, base_net))
    print("eco_diff: %d endpoints, %d changed, %d new registers, %d cone gates, %d start nets reused"
          % (len(new_ends), len(changed), len(new_registers), len(gates), len(copy.reused)))


if __name__ == "__main__":
    main()
