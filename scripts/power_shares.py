#!/usr/bin/env python3
# ===========================================================================
# power_shares.py : register load and clock shares of a bench run
# ===========================================================================

import argparse
import json
import os
import re
import subprocess
import sys

MONITOR_TOP = "power_shares_monitor"
ROW_PREFIX = "SHARE"
KIND_ORDER = ("clock", "gate", "register", "sram")
TSV_COLUMNS = ("group", "bits", "cycles", "clocked_cycles", "loaded_cycles",
               "kind", "reference", "clock", "clock_share", "load_share")

IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])*$")
ELEMENT_INDEX = re.compile(r"^(.*?)((?:\[\d+\])+)$")


class Failure(Exception):
    pass


# ---------------------------------------------------------------------------
# Elaboration
# ---------------------------------------------------------------------------
# The design is read twice: once with its hierarchy, for the module
# instances, and once flattened, for the registers and their clocks. Clock
# gates, clock muxes and SRAM macros stay black boxes in both.
def elaborate(arguments, design, root):
    os.makedirs(arguments.work, exist_ok=True)
    json_path = os.path.join(arguments.work, "elaborated.json")
    hierarchy_path = os.path.join(arguments.work, "hierarchy.json")
    script_path = os.path.join(arguments.work, "elaborate.ys")
    log_path = os.path.join(arguments.work, "elaborate.log")

    boxes = [arguments.gate_module, arguments.mux_module] + list(design.get("macros", []))
    sources = list(arguments.models) + [os.path.join(root, name) for name in design["files"]]
    for source in sources:
        if not os.path.isfile(source):
            raise Failure("source file %s is missing" % source)
    # The simulator takes a name used ahead of its declaration, so the
    # elaboration does too
    options = ["--top", design["top"], "--ignore-assertions", "--ignore-timing", "--allow-use-before-declare"]
    options += [flag for box in boxes for flag in ("--blackboxed-module", box)]
    options += ["+incdir+" + os.path.join(root, folder) for folder in design.get("inc", [])]

    read = "read_slang %s \\\n  %s\n" % (" ".join(options), " \\\n  ".join(sources))
    with open(script_path, "w") as script:
        script.write(read.replace("read_slang ", "read_slang --best-effort-hierarchy ", 1))
        script.write("write_json %s\n" % hierarchy_path)
        script.write("design -reset\n")
        script.write(read)
        script.write("hierarchy -top %s\n" % design["top"])
        script.write("proc\n")
        # Keep every register, loaded or not, while aliases are merged
        script.write("setattr -set keep 1 t:$*dff* t:$mem*\n")
        script.write("opt_clean\n")
        script.write("write_json %s\n" % json_path)

    with open(log_path, "w") as log:
        try:
            result = subprocess.run([arguments.yosys, "-s", script_path], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=900)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Failure("elaboration did not run: %s" % error)
    if result.returncode != 0:
        raise Failure("elaboration failed with exit %d, see %s" % (result.returncode, log_path))
    with open(json_path) as handle:
        netlist = json.load(handle)
    with open(hierarchy_path) as handle:
        hierarchy = json.load(handle)
    for elaborated in (netlist, hierarchy):
        if design["top"] not in elaborated.get("modules", {}):
            raise Failure("elaborated design has no module %s" % design["top"])
    return netlist, hierarchy


# Instance paths below the top, black boxes included
def instance_paths(hierarchy, top):
    modules = hierarchy["modules"]
    paths = set()
    pending = [(top, "")]
    while pending:
        module, prefix = pending.pop()
        for name, cell in modules[module]["cells"].items():
            if cell["type"].startswith("$") or cell["type"] not in modules:
                continue
            path = prefix + name
            if path in paths:
                raise Failure("instance %s is reached twice in the hierarchy" % path)
            paths.add(path)
            pending.append((cell["type"], path + "."))
    return paths


# ---------------------------------------------------------------------------
# Netlist queries
# ---------------------------------------------------------------------------
class Netlist:
    def __init__(self, netlist, instances, top, arguments):
        self.module = netlist["modules"][top]
        self.instances = instances
        self.arguments = arguments

        # Every public name of every bit
        self.names = {}
        for name, net in self.module["netnames"].items():
            if name.startswith("$"):
                continue
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(name)

        # Clock drivers: gate outputs and mux outputs
        self.driver = {}
        self.gates = {}
        self.muxes = {}
        self.macros = {}
        for name, cell in self.module["cells"].items():
            if cell["type"] == arguments.gate_module:
                self.gates[name] = cell
                for bit in self.port(name, cell, "gated_clock"):
                    self.driver[bit] = ("gate", name)
            elif cell["type"] == arguments.mux_module:
                self.muxes[name] = cell
                for bit in self.port(name, cell, "clock_out"):
                    self.driver[bit] = ("mux", name)
            elif cell["type"] in arguments.macro_types:
                self.macros[name] = cell

        ports = self.module["ports"]
        if arguments.clock not in ports:
            raise Failure("top has no clock port %s" % arguments.clock)
        self.root_bit = ports[arguments.clock]["bits"][0]

    def port(self, name, cell, port):
        bits = cell["connections"].get(port)
        if bits is None:
            raise Failure("instance %s has no port %s" % (name, port))
        return bits

    def net_exists(self, name):
        return name in self.module["netnames"]

    def net_width(self, name):
        return len(self.module["netnames"][name]["bits"])

    # Generate copies of one variable within one module instance form one
    # group, whose name carries [*] for the copies' index
    def group_name(self, name):
        instance = ""
        for path in self.instances:
            if name.startswith(path + ".") and len(path) > len(instance):
                instance = path
        local = name[len(instance) + 1:] if instance else name
        scopes = local.split(".")
        scopes[:-1] = [re.sub(r"\[\d+\]", "[*]", scope) for scope in scopes[:-1]]
        return (instance + "." if instance else "") + ".".join(scopes)

    # Gates from the root clock down to a clock pin
    def clock_chain(self, bit, owner):
        chain = []
        seen = set()
        while bit != self.root_bit:
            if not isinstance(bit, int) or bit in seen or bit not in self.driver:
                raise Failure("clock of %s does not trace to %s through gates and muxes"
                              % (owner, self.arguments.clock))
            seen.add(bit)
            kind, name = self.driver[bit]
            if kind == "gate":
                chain.append(name)
                bit = self.port(name, self.gates[name], "clock")[0]
            else:
                bit = self.port(name, self.muxes[name], "clock_0")[0]
        chain.reverse()
        return chain

    def divided_clock(self, gate):
        outputs = set(self.port(gate, self.gates[gate], "gated_clock"))
        for name in self.arguments.divided:
            net = self.module["netnames"].get(name)
            if net and set(net["bits"]) & outputs:
                return name
        return None


# ---------------------------------------------------------------------------
# Register groups
# ---------------------------------------------------------------------------
# A flop bit belongs to the longest of its names that the flop's own name
# starts with, because a port or alias of the variable shares the bit
def variable_of(netlist, cell_name, bit):
    driven = cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else None
    candidates = netlist.names.get(bit, [])
    if driven is None:
        if len(candidates) == 1:
            return candidates[0]
        raise Failure("flop %s has no variable name to read" % cell_name)
    best = None
    for name in candidates:
        if driven == name or driven.startswith(name + "[") or driven.startswith(name + "."):
            if best is None or len(name) > len(best):
                best = name
    if best is None:
        raise Failure("flop %s drives no variable of its own name" % cell_name)
    return best


def find_groups(netlist):
    groups = {}

    def group(name, element, width, chain):
        entry = groups.setdefault(netlist.group_name(name), {"bits": 0, "chains": set(), "elements": {}})
        entry["chains"].add(tuple(chain))
        if len(entry["chains"]) > 1:
            raise Failure("register %s sits on more than one clock (%s)" % (
                name, "; ".join(" > ".join(chain) or netlist.arguments.clock for chain in sorted(entry["chains"]))))
        entry["elements"][element] = width
        return entry

    # Flops of every kind, with or without set, reset or enable, by variable
    flop_bits = {}
    for cell_name, cell in netlist.module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        if not kind.startswith("$"):
            continue
        if "dff" in kind and "Q" in connections and "CLK" in connections:
            chain = netlist.clock_chain(connections["CLK"][0], cell_name)
            for bit in connections["Q"]:
                if isinstance(bit, int):
                    name = variable_of(netlist, cell_name, bit)
                    flop_bits.setdefault((name, tuple(chain)), set()).add(bit)
        elif "dff" in kind or "dlatch" in kind or kind.startswith("$sr"):
            raise Failure("storage cell %s (%s) has no clock that this script reads" % (cell_name, kind))

    for (name, chain), bits in flop_bits.items():
        # An unpacked array that was not made a memory comes as elements
        element = name
        match = ELEMENT_INDEX.match(name)
        if match and not netlist.net_exists(match.group(1)):
            name = match.group(1)
        entry = group(name, element, netlist.net_width(element), chain)
        entry["bits"] += len(bits)

    # Memories, sized from their declaration
    memories = netlist.module.get("memories", {})
    written = {}
    for cell_name, cell in netlist.module["cells"].items():
        if cell["type"] in ("$memwr", "$memwr_v2"):
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            chain = netlist.clock_chain(cell["connections"]["CLK"][0], memory)
            written.setdefault(memory, set()).add(tuple(chain))
    for memory, chains in written.items():
        declared = memories.get(memory)
        if declared is None:
            raise Failure("memory %s is not declared" % memory)
        size = int(declared["size"])
        offset = int(declared.get("start_offset", 0))
        width = int(declared["width"])
        for chain in chains:
            for index in range(size):
                entry = group(memory, "%s[%d]" % (memory, offset + index), width, chain)
        entry["bits"] += size * width

    for entry in groups.values():
        entry["chain"] = next(iter(entry["chains"]))
        entry["width"] = sum(entry["elements"].values())
    return groups


def element_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# ---------------------------------------------------------------------------
# Rows of the monitor
# ---------------------------------------------------------------------------
# Edges are counted on the lowest divided clock of the chain, or the root
def reference_of(netlist, chain):
    for depth in range(len(chain), 0, -1):
        divided = netlist.divided_clock(chain[depth - 1])
        if divided:
            return divided, depth
    return netlist.arguments.clock, 0


def build_rows(netlist, groups, arguments):
    rows = []
    gate_index = {name: index for index, name in enumerate(sorted(netlist.gates, key=element_key))}
    chains = {name: netlist.clock_chain(netlist.port(name, cell, "clock")[0], name) + [name]
              for name, cell in netlist.gates.items()}

    # A gate's own row counts core cycles, and its clock is the one at its input
    def row(kind, name, bits, chain, extra=None):
        if kind == "gate":
            reference, depth, feeding = arguments.clock, 0, chain[:-1]
        else:
            (reference, depth), feeding = reference_of(netlist, chain), chain
        entry = {
            "kind": kind,
            "name": name,
            "bits": bits,
            "reference": reference,
            "clock": feeding[-1] if feeding else arguments.clock,
            "counted": [gate_index[gate] for gate in chain[:depth]],
            "clocked": [gate_index[gate] for gate in chain],
        }
        entry.update(extra or {})
        rows.append(entry)

    # Register bits below each gate, at every width
    below = {name: 0 for name in netlist.gates}
    ungated = 0
    for group in groups.values():
        for gate in group["chain"]:
            below[gate] += group["bits"]
        if not group["chain"]:
            ungated += group["bits"]

    row("clock", arguments.clock, ungated, [])
    for name in sorted(netlist.gates, key=element_key):
        row("gate", name, below[name], chains[name])

    wanted = {name for name, group in groups.items() if group["bits"] >= arguments.min_bits}
    for name in arguments.extra:
        if name not in groups:
            raise Failure("register group %s is not in the elaborated RTL" % name)
        wanted.add(name)
    for name in sorted(wanted, key=element_key):
        group = groups[name]
        row("register", name, group["bits"], list(group["chain"]),
            {"width": group["width"], "elements": sorted(group["elements"], key=element_key)})

    for name in sorted(netlist.macros, key=element_key):
        cell = netlist.macros[name]
        for port in (arguments.sram_clock, arguments.sram_select, arguments.sram_write):
            netlist.port(name, cell, port)
        chain = netlist.clock_chain(cell["connections"][arguments.sram_clock][0], name)
        row("sram", name, "-", chain)

    for entry in rows:
        for reference in entry.get("elements", [entry["name"]]):
            if not all(IDENTIFIER.match(part) for part in reference.split(".")):
                raise Failure("%s cannot be written as a hierarchical reference" % reference)
    return rows, gate_index


# ---------------------------------------------------------------------------
# Monitor text
# ---------------------------------------------------------------------------
def condition(indices, array):
    if not indices:
        return "1'b1"
    return " && ".join("%s[%d]" % (array, index) for index in indices)


def write_monitor(path, rows, gate_index, arguments, design):
    scope = arguments.bench_instance + "." + arguments.dut_instance
    clock = "%s.%s" % (arguments.bench_instance, arguments.clock)
    gates = sorted(gate_index, key=gate_index.get)
    registers = [entry for entry in rows if entry["kind"] == "register"]
    srams = [entry for entry in rows if entry["kind"] == "sram"]
    lines = []
    emit = lines.append

    emit("// " + "-" * 75)
    emit("// %s.sv : load and clock counts, generated from the RTL" % MONITOR_TOP)
    emit("// " + "-" * 75)
    emit("")
    emit("module %s;" % MONITOR_TOP)
    emit("")
    emit("  %s %s ();" % (design["bench"]["top"], arguments.bench_instance))
    emit("")

    emit("  // " + "-" * 73)
    emit("  // Counts")
    emit("  // " + "-" * 73)
    emit("")
    emit("  localparam int GATES = %d;" % max(len(gates), 1))
    emit("  localparam int REGISTERS = %d;" % max(len(registers), 1))
    emit("  localparam int SRAMS = %d;" % max(len(srams), 1))
    emit("")
    emit("  bit              counting = 1'b0;")
    emit("  bit              released;")
    emit("  longint unsigned core_cycles = 0;")
    emit("  logic [GATES-1:0] pass;")
    emit("  logic [GATES-1:0] pass_last;")
    emit("  longint unsigned gate_clocked [GATES];")
    emit("  longint unsigned register_cycles [REGISTERS];")
    emit("  longint unsigned register_clocked [REGISTERS];")
    emit("  longint unsigned register_loaded [REGISTERS];")
    emit("  longint unsigned register_stray [REGISTERS];")
    emit("  logic [SRAMS-1:0] selected_last;")
    emit("  logic [SRAMS-1:0] writing_last;")
    emit("  longint unsigned sram_cycles [SRAMS];")
    emit("  longint unsigned sram_accesses [SRAMS];")
    emit("  longint unsigned sram_writes [SRAMS];")
    emit("")
    for index, entry in enumerate(registers):
        emit("  // %s" % entry["name"])
        emit("  logic [%d:0] value_%d;" % (entry["width"] - 1, index))
        emit("  logic [%d:0] value_last_%d;" % (entry["width"] - 1, index))
        emit("")
    emit("  initial begin")
    emit("    for (int i = 0; i < GATES; i++) gate_clocked[i] = 0;")
    emit("    for (int i = 0; i < REGISTERS; i++) begin")
    emit("      register_cycles[i] = 0;")
    emit("      register_clocked[i] = 0;")
    emit("      register_loaded[i] = 0;")
    emit("      register_stray[i] = 0;")
    emit("    end")
    emit("    for (int i = 0; i < SRAMS; i++) begin")
    emit("      sram_cycles[i] = 0;")
    emit("      sram_accesses[i] = 0;")
    emit("      sram_writes[i] = 0;")
    emit("    end")
    emit("  end")
    emit("")

    emit("  // " + "-" * 73)
    emit("  // Samples at each %s edge" % arguments.clock)
    emit("  // " + "-" * 73)
    emit("")
    emit("  // Everything is read before the edge's updates land, so a register")
    emit("  // loaded at one edge differs at the next, and the counts of an edge")
    emit("  // are added at the edge after it. An edge counts only when the")
    emit("  // internal reset is released at both, so that no reset edge is taken")
    emit("  // for a load. A load at an edge on which the register's clock did not")
    emit("  // run is counted apart, because it shows a sampling fault.")
    emit("  always @(posedge %s) begin" % clock)
    for gate in gates:
        emit("    pass[%d] = %s.%s.enable || %s.%s.test_enable;" % (gate_index[gate], scope, gate, scope, gate))
    if not gates:
        emit("    pass = '0;")
    for index, entry in enumerate(registers):
        elements = ", ".join("%s.%s" % (scope, element) for element in entry["elements"])
        emit("    value_%d = {%s};" % (index, elements))
    emit("")
    emit("    released = %s.%s === 1'b1;" % (scope, arguments.reset))
    emit("    if (counting && released) begin")
    emit("      core_cycles++;")
    for gate in gates:
        entry = next(e for e in rows if e["kind"] == "gate" and e["name"] == gate)
        emit("      if (%s) gate_clocked[%d]++;" % (condition(entry["clocked"], "pass_last"), gate_index[gate]))
    for index, entry in enumerate(registers):
        emit("      if (%s) register_cycles[%d]++;" % (condition(entry["counted"], "pass_last"), index))
        emit("      if (%s) register_clocked[%d]++;" % (condition(entry["clocked"], "pass_last"), index))
        emit("      if (value_%d !== value_last_%d) begin" % (index, index))
        emit("        register_loaded[%d]++;" % index)
        emit("        if (!(%s)) register_stray[%d]++;" % (condition(entry["clocked"], "pass_last"), index))
        emit("      end")
    for index, entry in enumerate(srams):
        runs = condition(entry["clocked"], "pass_last")
        emit("      if (%s) sram_cycles[%d]++;" % (condition(entry["counted"], "pass_last"), index))
        emit("      if (%s && selected_last[%d]) sram_accesses[%d]++;" % (runs, index, index))
        emit("      if (%s && selected_last[%d] && writing_last[%d]) sram_writes[%d]++;" % (runs, index, index, index))
    emit("    end")
    emit("")
    emit("    counting = released;")
    emit("    pass_last = pass;")
    for index, entry in enumerate(registers):
        emit("    value_last_%d = value_%d;" % (index, index))
    for index, entry in enumerate(srams):
        emit("    selected_last[%d] = %s.%s.%s === 1'b0;" % (index, scope, entry["name"], arguments.sram_select))
        emit("    writing_last[%d] = %s.%s.%s === 1'b0;" % (index, scope, entry["name"], arguments.sram_write))
    emit("  end")
    emit("")

    emit("  // " + "-" * 73)
    emit("  // Rows at the end of the run")
    emit("  // " + "-" * 73)
    emit("")
    emit("  final begin")
    row_format = '    $display("%s\\t%%s\\t%%s\\t%%0d\\t%%0d\\t%%0d\\t%%0d", "%s", "%s", %s, %s, %s, %s);'
    emit(row_format % (ROW_PREFIX, "clock", arguments.clock, "core_cycles", "core_cycles", "0", "0"))
    for gate in gates:
        emit(row_format % (ROW_PREFIX, "gate", gate, "core_cycles", "gate_clocked[%d]" % gate_index[gate], "0", "0"))
    for index, entry in enumerate(registers):
        emit(row_format % (ROW_PREFIX, "register", entry["name"], "register_cycles[%d]" % index,
                           "register_clocked[%d]" % index, "register_loaded[%d]" % index,
                           "register_stray[%d]" % index))
    for index, entry in enumerate(srams):
        emit(row_format % (ROW_PREFIX, "sram", entry["name"], "sram_cycles[%d]" % index,
                           "sram_accesses[%d]" % index, "sram_writes[%d]" % index, "0"))
    emit("  end")
    emit("")
    emit("endmodule")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Generate: rows, monitor and compile list
# ---------------------------------------------------------------------------
def generate(arguments):
    with open(arguments.design) as handle:
        design = json.load(handle)
    root = os.path.dirname(arguments.design) or "."
    arguments.macro_types = set(design.get("macros", []))

    flat, hierarchy = elaborate(arguments, design, root)
    netlist = Netlist(flat, instance_paths(hierarchy, design["top"]), design["top"], arguments)
    if not netlist.net_exists(arguments.reset):
        raise Failure("reset net %s is not in the elaborated RTL" % arguments.reset)
    groups = find_groups(netlist)
    rows, gate_index = build_rows(netlist, groups, arguments)

    expected_path = os.path.join(arguments.work, "rows.tsv")
    with open(expected_path, "w") as handle:
        handle.write("kind\tname\tbits\treference\tclock\n")
        for entry in rows:
            handle.write("%s\t%s\t%s\t%s\t%s\n" % (entry["kind"], entry["name"], entry["bits"],
                                                   entry["reference"], entry["clock"]))

    monitor_path = os.path.join(arguments.work, MONITOR_TOP + ".sv")
    write_monitor(monitor_path, rows, gate_index, arguments, design)

    # Models first, then the design in its own order, the bench and the monitor
    sources = list(arguments.models) + [os.path.join(root, name) for name in design["files"]]
    sources += [os.path.join(root, name) for name in design["bench"]["files"]]
    sources.append(monitor_path)
    with open(os.path.join(arguments.work, "files.f"), "w") as handle:
        for folder in design.get("inc", []) + design["bench"].get("inc", []):
            handle.write("+incdir+%s\n" % os.path.join(root, folder))
        handle.write("\n".join(os.path.normpath(source) for source in sources) + "\n")

    counts = {kind: sum(1 for entry in rows if entry["kind"] == kind) for kind in KIND_ORDER}
    wide = sum(1 for group in groups.values() if group["bits"] >= arguments.min_bits)
    named = counts["register"] - wide
    print("power shares: %d register groups of %d bits or more and %d named, of %d in all; "
          "%d clock gates, %d SRAMs, from %d RTL files"
          % (wide, arguments.min_bits, named, len(groups), counts["gate"], counts["sram"], len(design["files"])))


# ---------------------------------------------------------------------------
# Collect: the run's rows against the generated list
# ---------------------------------------------------------------------------
def share(part, whole):
    return "%.4f" % (part / whole) if whole else "-"


def collect(arguments):
    expected = []
    with open(arguments.rows) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            expected.append(dict(zip(header, line.rstrip("\n").split("\t"))))
    if not expected:
        raise Failure("the generated list %s holds no rows" % arguments.rows)

    verdict = None
    counted = {}
    with open(arguments.log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if re.match(r"^BENCH (PASS|FAIL)", line):
                verdict = verdict if verdict and verdict.startswith("BENCH FAIL") else line
            if not line.startswith(ROW_PREFIX + "\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 7 or not all(field.isdigit() for field in fields[3:]):
                raise Failure("unparsed row in %s: %s" % (arguments.log, line))
            key = (fields[1], fields[2])
            if key in counted:
                raise Failure("row %s %s printed twice" % key)
            counted[key] = [int(field) for field in fields[3:]]

    if verdict is None:
        raise Failure("the bench printed no verdict, see %s" % arguments.log)
    if verdict != "BENCH PASS":
        raise Failure("the bench did not pass (%s), see %s" % (verdict, arguments.log))

    missing = [(entry["kind"], entry["name"]) for entry in expected
               if (entry["kind"], entry["name"]) not in counted]
    extra = set(counted) - {(entry["kind"], entry["name"]) for entry in expected}
    if missing:
        raise Failure("%d rows of the list have no count, first %s %s" % ((len(missing),) + missing[0]))
    if extra:
        raise Failure("%d rows were counted that the list does not hold" % len(extra))

    core = counted[("clock", expected[0]["name"])][0] if expected[0]["kind"] == "clock" else 0
    if core == 0:
        raise Failure("no %s cycle was counted after reset" % expected[0]["name"])

    strays = [(key, numbers[3]) for key, numbers in counted.items() if numbers[3]]
    if strays:
        (kind, name), count = strays[0]
        raise Failure("%d groups loaded at edges on which their clock did not run, first %s (%d edges)"
                      % (len(strays), name, count))

    order = sorted(expected, key=lambda entry: KIND_ORDER.index(entry["kind"]))
    output = os.path.abspath(arguments.output)
    os.makedirs(os.path.dirname(output), exist_ok=True)
    with open(output + ".new", "w") as handle:
        handle.write("\t".join(TSV_COLUMNS) + "\n")
        for entry in order:
            cycles, clocked, loaded, _ = counted[(entry["kind"], entry["name"])]
            if cycles == 0:
                raise Failure("%s %s counted no edge of %s" % (entry["kind"], entry["name"], entry["reference"]))
            loaded_text = "-" if entry["kind"] in ("clock", "gate") else str(loaded)
            load_share = "-" if entry["kind"] in ("clock", "gate") else share(loaded, cycles)
            handle.write("\t".join([entry["name"], entry["bits"], str(cycles), str(clocked), loaded_text,
                                    entry["kind"], entry["reference"], entry["clock"],
                                    share(clocked, cycles), load_share]) + "\n")
    os.replace(output + ".new", output)
    print("power shares: %d rows over %d %s cycles after reset, %s" % (len(order), core, expected[0]["name"], output))


# ---------------------------------------------------------------------------
# Arguments
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(prog="power_shares.py")
    commands = parser.add_subparsers(dest="command", required=True)

    make = commands.add_parser("generate", help="list the groups and gates of the RTL and write the monitor")
    make.add_argument("--design", default="design.json")
    make.add_argument("--work", required=True, help="folder for the elaboration, list, monitor and file list")
    make.add_argument("--models", nargs="*", default=[], help="simulation models of the kit cells and macros")
    make.add_argument("--min-bits", type=int, default=32)
    make.add_argument("--extra", nargs="*", default=[], help="further groups, which must exist in the RTL")
    make.add_argument("--yosys", default="yosys")
    make.add_argument("--clock", default="clk_core")
    make.add_argument("--divided", nargs="*", default=["clk_div2", "clk_div4"])
    make.add_argument("--reset", default="u_clock_reset.reset_n", help="internal reset, active low")
    make.add_argument("--gate-module", default="clock_gate")
    make.add_argument("--mux-module", default="clock_mux")
    make.add_argument("--sram-clock", default="clk0")
    make.add_argument("--sram-select", default="csb0")
    make.add_argument("--sram-write", default="web0")
    make.add_argument("--bench-instance", default="tb")
    make.add_argument("--dut-instance", default="dut")

    gather = commands.add_parser("collect", help="check a run's counts against the list and write the table")
    gather.add_argument("--rows", required=True)
    gather.add_argument("--log", required=True)
    gather.add_argument("--output", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "generate":
            generate(arguments)
        else:
            collect(arguments)
    except (Failure, OSError, KeyError, ValueError) as error:
        print("POWER SHARES FAIL: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
