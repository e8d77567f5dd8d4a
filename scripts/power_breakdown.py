#!/usr/bin/env python3
# ===========================================================================
# power_breakdown.py : workload power by group, unit and gate domain
# ===========================================================================

import argparse
import csv
import hashlib
import json
import os
import re
import sys
import tomllib

TOLERANCE_PCT = 1.0
GROUP_BITS = 32
VERDICT = "POWER BREAKDOWN"

# ---------------------------------------------------------------------------
# Arguments
# ---------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("--session", required=True, help="folder of the power session's tables")
parser.add_argument("--session-status", required=True, help="file holding the session's exit code")
parser.add_argument("--session-log", required=True)
parser.add_argument("--layout", required=True, help="DEF that the session read")
parser.add_argument("--layout-sum", required=True, help="checksum of the DEF that the parasitics came from")
parser.add_argument("--parasitics", required=True)
parser.add_argument("--activity", required=True)
parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off run")
parser.add_argument("--config", required=True, help="name of the grade's sign-off configuration")
parser.add_argument("--limits", required=True, help="the grade's limits file")
parser.add_argument("--corner", required=True)
parser.add_argument("--shares", default="", help="measured load shares (TSV), optional")
parser.add_argument("--cells-max", type=float, default=0.0,
                    help="target for the standard cells' share in mW, 0 for none")
parser.add_argument("--report", required=True)
parser.add_argument("--groups", required=True, help="TSV of the power groups")
parser.add_argument("--registers", required=True, help="TSV of every register group")
arguments = parser.parse_args()

problems = []


def fail(message):
    print(f"{VERDICT} FAIL: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
inputs = [arguments.layout, arguments.layout_sum, arguments.parasitics, arguments.activity,
          arguments.signoff_report, arguments.limits]
if arguments.shares:
    inputs.append(arguments.shares)
absent = [path for path in inputs if not os.path.isfile(path)]
if absent:
    fail("missing input " + ", ".join(absent))

# The session writes its summary's last line only after every table
status = open(arguments.session_status).read().strip() if os.path.isfile(arguments.session_status) else "none"
summary_path = os.path.join(arguments.session, "summary.txt")
summary = {}
port_density = {}
if os.path.isfile(summary_path):
    for line in open(summary_path):
        key, _, value = line.rstrip("\n").partition(" ")
        summary[key] = value
        words = value.split()
        if key == "port_density" and len(words) == 2:
            port_density[words[0]] = float(words[1])
if status != "0" or "end" not in summary:
    last = ""
    if os.path.isfile(arguments.session_log):
        lines = [line.strip() for line in open(arguments.session_log, errors="replace") if line.strip()]
        last = lines[-1] if lines else ""
    fail(f"power session ended with exit {status} before its tables ({arguments.session_log}: {last})")

# Parasitics belong to the layout whose checksum the release run kept
sum_words = open(arguments.layout_sum).read().split()
digest = hashlib.sha256()
with open(arguments.layout, "rb") as layout:
    for block in iter(lambda: layout.read(1 << 24), b""):
        digest.update(block)
if not sum_words or sum_words[0] != digest.hexdigest():
    problems.append(f"{arguments.parasitics} was extracted from another layout than {arguments.layout} "
                    f"(checksum {digest.hexdigest()[:12]}, kept {sum_words[0][:12] if sum_words else 'none'})")

# Sign-off figure, its run's name and corner, and its bar for annotated pins
try:
    signoff = json.load(open(arguments.signoff_report))
    signoff_mw = float(signoff["figures"]["power_mw"])
    signoff_name = signoff["name"]
    items = {item["name"]: item["text"] for item in signoff["checks"]["power"]["items"]}
    annotated_bar = float(re.search(r"at least ([0-9.]+)", items["annotated"]).group(1))
    signoff_corner = re.search(r"corner (\S+)", items["total"]).group(1)
except (ValueError, KeyError, TypeError, AttributeError) as error:
    fail(f"{arguments.signoff_report} has no readable power figure, annotation bar or corner ({error!r})")
if signoff_name != arguments.config:
    problems.append(f"{arguments.signoff_report} is a run of {signoff_name}, not of {arguments.config}")
if signoff_corner != arguments.corner:
    problems.append(f"sign-off computed power at {signoff_corner}, the breakdown at {arguments.corner}")

try:
    limits = tomllib.load(open(arguments.limits, "rb"))
    macro_mw = {cell: float(value) for cell, value in limits["power"]["macro_mw"].items()}
except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
    fail(f"{arguments.limits} has no readable [power] macro_mw ({error!r})")

# ---------------------------------------------------------------------------
# Session summary
# ---------------------------------------------------------------------------
def summary_count(key):
    words = summary.get(key, "").split()
    if not words or not words[0].isdigit():
        fail(f"power session summary has no {key} line")
    return int(words[0]), words[1:]


unparsed, unparsed_lines = summary_count("activity_unparsed")
if unparsed:
    problems.append(f"{arguments.activity} has lines that are neither an entry nor the closing loop "
                    f"({unparsed}, from line {', '.join(unparsed_lines)})")
closing, _ = summary_count("activity_closing")
if not closing:
    problems.append(f"{arguments.activity} ends without the loop that applies it, so it may be cut")
entries, _ = summary_count("activity_entries")
pins, _ = summary_count("pins")
unannotated, unannotated_examples = summary_count("pins_unannotated")
unannotated_pct = 100.0 * unannotated / pins if pins else 100.0
if unannotated_pct > 100.0 - annotated_bar:
    problems.append(f"{unannotated} of {pins} pins ({unannotated_pct:.2f} %) have no workload activity, "
                    f"above sign-off's {100.0 - annotated_bar:g} %, such as {' '.join(unannotated_examples[:3])}")
data_loads, data_load_examples = summary_count("clock_data_loads")

core_density = port_density.get("clk_core", 0.0)
if core_density <= 0:
    fail(f"{arguments.activity} gives clk_core no toggle rate")

# ---------------------------------------------------------------------------
# Instances
# ---------------------------------------------------------------------------
def read_table(path, columns):
    if not os.path.isfile(path):
        fail(f"power session wrote no {path}")
    with open(path, newline="") as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, [])
        if header != columns:
            fail(f"{path} has the columns {header}, not {columns}")
        rows = []
        for number, row in enumerate(reader, 2):
            if len(row) != len(columns):
                fail(f"{path} line {number} has {len(row)} fields, not {len(columns)}")
            rows.append(dict(zip(columns, row)))
    return rows


def milliwatts(text):
    return float(text) * 1e3 if text else 0.0


instances = read_table(os.path.join(arguments.session, "instances.tsv"),
                       ["instance", "cell", "kind", "domain", "internal", "switching", "leakage",
                        "clock_pin", "clock_density"])
gates = read_table(os.path.join(arguments.session, "gates.tsv"),
                   ["instance", "parent", "domain", "gclk_density"])
for row in instances:
    for key in ("internal", "switching", "leakage", "clock_pin"):
        row[key] = milliwatts(row[key])
    row["total"] = row["internal"] + row["switching"] + row["leakage"]

srams = [row for row in instances if row["kind"] == "sram"]
for cell in sorted({row["cell"] for row in srams} - set(macro_mw)):
    problems.append(f"{arguments.limits} gives no macro_mw for {cell}")
for row in srams:
    row["model"] = macro_mw.get(row["cell"], 0.0)

unclocked = [row["instance"] for row in instances if row["kind"] == "register" and not row["domain"]]
if unclocked:
    problems.append(f"{len(unclocked)} registers lie on no traced clock, such as {' '.join(unclocked[:3])}")
no_rate = [row["instance"] for row in instances
           if row["kind"] == "register" and row["domain"] and not row["clock_density"]]
if no_rate:
    problems.append(f"{arguments.activity} gives {len(no_rate)} register clock pins no toggle rate, "
                    f"such as {' '.join(no_rate[:3])}")

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------
# Each register's internal power is split into its clock pin's share (the
# register again with data held) and the rest, and its output switching is
# a group of its own.
group_names = [
    ("clock", "clock network cells and wires"),
    ("gate", "clock gates"),
    ("register_clock", "registers, clock pins"),
    ("register_other", "registers, data pins and leakage"),
    ("register_output", "registers, output switching"),
    ("logic", "combinational logic"),
    ("sram", "SRAM Liberty view"),
]
groups = {key: [0.0, 0.0, 0.0] for key, _ in group_names}
cells = {key: 0 for key, _ in group_names}


def add(key, internal=0.0, switching=0.0, leakage=0.0):
    groups[key][0] += internal
    groups[key][1] += switching
    groups[key][2] += leakage
    cells[key] += 1


for row in instances:
    kind = row["kind"]
    if kind == "register":
        add("register_clock", internal=row["clock_pin"])
        add("register_other", internal=row["internal"] - row["clock_pin"], leakage=row["leakage"])
        add("register_output", switching=row["switching"])
    elif kind in groups:
        add(kind, row["internal"], row["switching"], row["leakage"])
    else:
        fail(f"instance {row['instance']} has the unknown kind {kind}")

model_mw = sum(row["model"] for row in srams)
liberty_mw = [sum(values[column] for values in groups.values()) for column in range(3)]
total_mw = sum(liberty_mw) + model_mw
difference_pct = 100.0 * (total_mw - signoff_mw) / signoff_mw
if abs(difference_pct) > TOLERANCE_PCT:
    problems.append(f"total {total_mw:.3f} mW differs from sign-off's power_mw {signoff_mw:.3f} mW "
                    f"by {difference_pct:+.2f} %, beyond {TOLERANCE_PCT:g} %")

# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------
unit_pattern = re.compile(r"^((?:gen_\w+\[\d+\]\.)?u_\w+)\.")


def unit_of(row):
    match = unit_pattern.match(row["instance"])
    if match:
        return match.group(1)
    if row["kind"] in ("clock", "gate"):
        return "clock network (flow)"
    if row["instance"].startswith("spare_"):
        return "spare cells"
    return "top level"


unit_columns = ["cells", "registers", "register", "clock_pin", "output", "logic", "clock", "sram"]
units = {}
for row in instances:
    unit = units.setdefault(unit_of(row), dict.fromkeys(unit_columns, 0.0))
    unit["cells"] += 1
    kind = row["kind"]
    if kind == "register":
        unit["registers"] += 1
        unit["register"] += row["internal"] + row["leakage"]
        unit["clock_pin"] += row["clock_pin"]
        unit["output"] += row["switching"]
    elif kind == "logic":
        unit["logic"] += row["total"]
    elif kind in ("clock", "gate"):
        unit["clock"] += row["total"]
    else:
        unit["sram"] += row["total"] + row["model"]
for unit in units.values():
    unit["total"] = unit["register"] + unit["output"] + unit["logic"] + unit["clock"] + unit["sram"]

# ---------------------------------------------------------------------------
# Gate domains
# ---------------------------------------------------------------------------
def new_domain():
    return {"copies": 0, "shares": [], "registers": 0, "register": 0.0, "clock_pin": 0.0, "tree": 0.0,
            "gate": 0.0, "srams": 0, "upstream": set()}


domains = {"ungated": new_domain()}
domains["ungated"]["shares"].append(1.0)
for gate in gates:
    domain = domains.setdefault(gate["parent"], new_domain())
    domain["copies"] += 1
    domain["upstream"].add(gate["domain"])
    if gate["gclk_density"]:
        domain["shares"].append(float(gate["gclk_density"]) / core_density)
gate_parent = {gate["instance"]: gate["parent"] for gate in gates}
no_rate = [gate["instance"] for gate in gates if not gate["gclk_density"]]
if no_rate:
    problems.append(f"{arguments.activity} gives {len(no_rate)} clock gates no GCLK toggle rate, "
                    f"such as {' '.join(no_rate[:3])}")

for row in instances:
    kind = row["kind"]
    if kind == "gate":
        if row["instance"] not in gate_parent:
            problems.append(f"clock gate {row['instance']} lies on no traced clock")
            continue
        domains[gate_parent[row["instance"]]]["gate"] += row["total"]
        continue
    if not row["domain"]:
        continue
    domain = domains[row["domain"]]
    if kind == "register":
        domain["registers"] += 1
        domain["register"] += row["total"]
        domain["clock_pin"] += row["clock_pin"]
    elif kind == "clock":
        domain["tree"] += row["total"]
    elif kind == "sram":
        domain["srams"] += 1

nested = {name: domain["upstream"] - {"ungated"} for name, domain in domains.items()
          if domain["upstream"] - {"ungated"}}

# ---------------------------------------------------------------------------
# Register groups
# ---------------------------------------------------------------------------
# A group is a register's name without its bit indices and its synthesis
# suffix ($_DFF...), so generate indices stay in the name.
def group_of(name):
    name = re.sub(r"\$_\w*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


register_groups = {}
for row in instances:
    if row["kind"] != "register":
        continue
    group = register_groups.setdefault(group_of(row["instance"]),
                                       {"bits": 0, "domains": set(), "density": 0.0, "total": 0.0,
                                        "clock_pin": 0.0})
    group["bits"] += 1
    group["domains"].add(row["domain"] or "none")
    group["density"] += float(row["clock_density"]) if row["clock_density"] else 0.0
    group["total"] += row["total"]
    group["clock_pin"] += row["clock_pin"]
for group in register_groups.values():
    group["share"] = group["density"] / group["bits"] / core_density
    group["domain"] = group["domains"].pop() if len(group["domains"]) == 1 else "mixed"

# Load shares measured by simulation of the RTL. Columns beyond the five
# read here are left alone, and rows of another kind than register groups
# are counted in the report.
shares = {}
other_kinds = {}
if arguments.shares:
    columns = ["group", "bits", "cycles", "clocked_cycles", "loaded_cycles"]
    with open(arguments.shares, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        if not set(columns) <= set(reader.fieldnames or []):
            problems.append(f"{arguments.shares} has the columns {reader.fieldnames}, not {columns}")
        else:
            for line_number, row in enumerate(reader, 2):
                kind = row.get("kind") or "register"
                if None not in row and kind != "register":
                    other_kinds[kind] = other_kinds.get(kind, 0) + 1
                    continue
                counts = [row[column] or "" for column in columns[1:]]
                if None in row or not all(count.isdigit() for count in counts) or int(row["cycles"]) == 0:
                    problems.append(f"{arguments.shares} line {line_number} is not a group with counts")
                    continue
                shares[row["group"]] = {"bits": int(row["bits"]),
                                        "load": int(row["loaded_cycles"]) / int(row["cycles"])}

wide = sorted((name for name, group in register_groups.items() if group["bits"] >= GROUP_BITS),
              key=lambda name: -register_groups[name]["total"])
unmatched = []
if arguments.shares:
    for name in sorted(set(shares) - set(register_groups)):
        unmatched.append((name, "measured", "not in the netlist"))
    for name in wide:
        if name not in shares:
            unmatched.append((name, "netlist", "not measured"))
        elif shares[name]["bits"] != register_groups[name]["bits"]:
            unmatched.append((name, "both", f"{shares[name]['bits']} bits measured, "
                                            f"{register_groups[name]['bits']} in the netlist"))

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
lines = []
out = lines.append
out(f"Power breakdown of the workload, {arguments.config} at {arguments.corner}")
out(f"Layout      {arguments.layout}")
out(f"Parasitics  {arguments.parasitics}")
out(f"Activity    {arguments.activity} ({entries} entries, {unannotated} of {pins} pins without one)")
out(f"Sign-off    {arguments.signoff_report} (power_mw {signoff_mw:.3f})")
out(f"SRAM model  {arguments.limits} ("
    + ", ".join(f"{cell} {value:g} mW" for cell, value in sorted(macro_mw.items())) + ")")
if arguments.shares:
    out(f"Shares      {arguments.shares}")
out("")

out("Table 1: power by group (mW)")
out(f"{'Group':34} {'Cells':>7} {'Internal':>9} {'Switching':>9} {'Leakage':>9} {'Total':>9} {'Share':>7}")
for key, title in group_names:
    internal, switching, leakage = groups[key]
    total = internal + switching + leakage
    out(f"{title:34} {cells[key]:7d} {internal:9.3f} {switching:9.3f} {leakage:9.4f} {total:9.3f} "
        f"{100 * total / total_mw:6.1f}%")
out(f"{'SRAM model (macro_mw)':34} {len(srams):7d} {'':>9} {'':>9} {'':>9} {model_mw:9.3f} "
    f"{100 * model_mw / total_mw:6.1f}%")
out(f"{'total':34} {len(instances):7d} {liberty_mw[0]:9.3f} {liberty_mw[1]:9.3f} {liberty_mw[2]:9.4f} "
    f"{total_mw:9.3f} {100.0:6.1f}%")
out(f"{'sign-off power_mw':34} {'':7} {'':>9} {'':>9} {'':>9} {signoff_mw:9.3f} {difference_pct:+6.2f}%")
standard_mw = total_mw - sum(groups["sram"]) - model_mw
if arguments.cells_max > 0 and standard_mw > arguments.cells_max:
    problems.append(f"the standard cells take {standard_mw:.3f} mW, over their target of "
                    f"{arguments.cells_max:g} mW")
out(f"The standard cells take {standard_mw:.3f} mW. The three register rows count the same flip-flops and")
out("latches. A register's clock pin share is its internal power with only its clock toggling. The SRAM")
out("Liberty view charges a fixed energy on every clk0 edge whatever csb0 is, and the model adds macro_mw")
out("for each SRAM instance.")
out("")

out("Table 2: power by unit (mW)")
out(f"{'Unit':30} {'Cells':>7} {'Regs':>6} {'Register':>9} {'Clock pin':>9} {'Outputs':>8} {'Logic':>8} "
    f"{'Clock':>8} {'SRAM':>8} {'Total':>9}")
for name in sorted(units, key=lambda name: -units[name]["total"]):
    unit = units[name]
    out(f"{name:30} {int(unit['cells']):7d} {int(unit['registers']):6d} {unit['register']:9.3f} "
        f"{unit['clock_pin']:9.3f} {unit['output']:8.3f} {unit['logic']:8.3f} {unit['clock']:8.3f} "
        f"{unit['sram']:8.3f} {unit['total']:9.3f}")
out("Register is the registers' internal and leakage power, of which Clock pin is the clock pins' share,")
out("and Outputs their output switching. Clock holds the clock network cells and gates of the unit, and")
out("SRAM the Liberty view and the model of its SRAMs.")
out("")

out("Table 3: gate domains (mW)")
out(f"{'Gate':44} {'Copies':>6} {'Clock runs':>13} {'Regs':>6} {'SRAMs':>5} {'Register':>9} {'Clock pin':>9} "
    f"{'Tree':>8} {'Gate':>7}")
for name in sorted(domains, key=lambda name: (name != "ungated", name)):
    domain = domains[name]
    if domain["shares"]:
        low, high = min(domain["shares"]), max(domain["shares"])
        runs = f"{100 * low:.2f}%" if high - low < 5e-5 else f"{100 * low:.1f}-{100 * high:.1f}%"
    else:
        runs = "none"
    out(f"{name:44} {domain['copies']:6d} {runs:>13} {domain['registers']:6d} {domain['srams']:5d} "
        f"{domain['register']:9.3f} {domain['clock_pin']:9.3f} {domain['tree']:8.3f} {domain['gate']:7.3f}")
out("Clock runs is the toggle rate of the gate's GCLK over that of the clk_core port. Register is the")
out("total power of the registers below the gate, Tree that of the clock cells below it, Gate that of")
out("the gate and its copies at the taps. The ungated row is the clk_core tree above and beside the gates.")
for name, upstream in sorted(nested.items()):
    out(f"Gate {name} lies below {', '.join(sorted(upstream))}.")
out("")

load_column = bool(arguments.shares)
out(f"Table 4: register groups of {GROUP_BITS} bits or more, by power (mW)")
out(f"{'Group':56} {'Bits':>5} {'Domain':44} {'Clock runs':>10} {'Total':>8} {'Clock pin':>9}"
    + (f" {'Loads':>7}" if load_column else ""))
for name in wide:
    group = register_groups[name]
    load = ""
    if load_column:
        load = f" {100 * shares[name]['load']:6.2f}%" if name in shares else f" {'none':>7}"
    out(f"{name:56} {group['bits']:5d} {group['domain']:44} {100 * group['share']:9.2f}% {group['total']:8.3f} "
        f"{group['clock_pin']:9.3f}{load}")
wide_mw = sum(register_groups[name]["total"] for name in wide)
out(f"These {len(wide)} groups hold {sum(register_groups[name]['bits'] for name in wide)} bits and take "
    f"{wide_mw:.3f} mW. Clock runs is the toggle rate of their clock pins")
out("over that of the clk_core port" + (", and Loads the measured share of cycles in which the group loads."
                                        if load_column else "."))
out("")

if arguments.shares:
    out("Table 5: register groups that the measured shares and the netlist do not share")
    out(f"{'Group':56} {'Found in':9} Difference")
    for name, where, text in unmatched:
        out(f"{name:56} {where:9} {text}")
    if not unmatched:
        out("none")
    if other_kinds:
        out("Rows of other kinds than register groups are not compared: "
            + ", ".join(f"{count} {kind}" for kind, count in sorted(other_kinds.items())) + ".")
    out("")

if data_loads:
    out(f"{data_loads} data pins are driven by a clock net, such as {' '.join(data_load_examples[:3])}.")
    out("")

if problems:
    verdict = f"{VERDICT} FAIL: " + "; ".join(problems)
else:
    verdict = (f"{VERDICT} PASS: {total_mw:.3f} mW against sign-off's {signoff_mw:.3f} mW "
               f"({difference_pct:+.2f} %, within {TOLERANCE_PCT:g} %)")
    if arguments.cells_max > 0:
        verdict += f", standard cells {standard_mw:.3f} mW against {arguments.cells_max:g} mW"
out(verdict)

os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
with open(arguments.report, "w") as file:
    file.write("\n".join(lines) + "\n")

# ---------------------------------------------------------------------------
# Tables for later use
# ---------------------------------------------------------------------------
with open(arguments.groups, "w") as file:
    file.write("group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
    for key, _ in group_names:
        internal, switching, leakage = groups[key]
        file.write(f"{key}\t{cells[key]}\t{internal:.6f}\t{switching:.6f}\t{leakage:.6f}\t"
                   f"{internal + switching + leakage:.6f}\n")
    file.write(f"sram_model\t{len(srams)}\t\t\t\t{model_mw:.6f}\n")
    file.write(f"total\t{len(instances)}\t{liberty_mw[0]:.6f}\t{liberty_mw[1]:.6f}\t{liberty_mw[2]:.6f}\t"
               f"{total_mw:.6f}\n")

with open(arguments.registers, "w") as file:
    file.write("group\tbits\tdomain\tclock_share\ttotal_mw\tclock_pin_mw\tload_share\n")
    for name in sorted(register_groups, key=lambda name: -register_groups[name]["total"]):
        group = register_groups[name]
        load = f"{shares[name]['load']:.6f}" if name in shares else ""
        file.write(f"{name}\t{group['bits']}\t{group['domain']}\t{group['share']:.6f}\t{group['total']:.6f}\t"
                   f"{group['clock_pin']:.6f}\t{load}\n")

print("\n".join(lines))
sys.exit(1 if problems else 0)
