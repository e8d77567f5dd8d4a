# ===========================================================================
# root_cap.py : clock root load sized from the layout's own latency
# ===========================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

from layout_fault import sections
from spef_fault import add_cap

CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def net_statements(path):
    """Yields each net of a DEF as the list of its (instance, pin) connections."""
    connections = []
    wired = False
    for section, line in sections(path):
        if section != "NETS":
            continue
        if line.split()[:1] == ["-"]:
            connections = []
            wired = False
        if not wired:
            wired = "+" in line
            connections += CONNECTION.findall(line.split("+")[0])
        if line.rstrip().endswith(";"):
            yield connections


def root_driver(path, port):
    """The output pin of the cell that the clock port drives, which is the
    clock mux whose output net is the root of the tree."""
    loads = next((connections for connections in net_statements(path) if ("PIN", port) in connections), None)
    if loads is None:
        sys.exit(f"root_cap: port {port} has no net in {path}")
    loads = [connection for connection in loads if connection[0] != "PIN"]
    if len(loads) != 1:
        sys.exit(f"root_cap: port {port} drives {len(loads)} cell pins, not one clock mux")
    mux = loads[0][0]
    for connections in net_statements(path):
        for inst, pin in connections:
            if inst == mux and pin in ("X", "Y"):
                return f"{mux}/{pin}"
    sys.exit(f"root_cap: the output of {mux} has no net in {path}")


def measure(folders, options):
    """Latest register latency of the clk_core tree at the corner, without
    and with the late derate, in each mode: {folder: {mode: (plain, derated)}}.
    The clock report's own session reads the layout and each folder's SPEF."""
    runs = []
    for folder in folders:
        reports = [f"{folder}/clock/{mode}.{options.corner}.rpt" for mode in options.modes]
        for report in reports:
            if os.path.exists(report):
                os.remove(report)
        command = ["make", "--no-print-directory", f"-j{len(reports)}", f"LAYOUT={options.layout}",
                   f"CHECK_DEF={options.def_file}", f"CHECK_DIR={folder}", f"CHECK_SPEF_DIR={folder}/parasitics",
                   *reports]
        log = open(f"{folder}/make.log", "w")
        runs.append((folder, reports, log, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)))

    figures = {}
    for folder, reports, log, run in runs:
        code = run.wait()
        log.close()
        if code:
            sys.exit(f"root_cap: the clock report sessions failed, see {folder}/make.log")
        for mode, report in zip(options.modes, reports):
            figures.setdefault(folder, {})[mode] = latest(report)
    return figures


def latest(report):
    """The clk_core tree's rows of Table 1: latest latency and its derated figure."""
    if not os.path.exists(report):
        sys.exit(f"root_cap: {report} was not written, see {report[:-4]}.log")
    rows = []
    table = False
    with open(report) as text:
        for line in text:
            if line.startswith("Table 1:"):
                table = True
            elif table and not line.strip():
                break
            elif table:
                row = re.match(r"clk_core\s+\S+\s+\d+\s+\d+\s+[-0-9.]+-([-0-9.]+)\s+([-0-9.]+)\s", line)
                if row:
                    rows.append((float(row.group(1)), float(row.group(2))))
    if not rows:
        sys.exit(f"root_cap: {report} has no row of the clk_core tree")
    return max(plain for plain, derated in rows), max(derated for plain, derated in rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True, help="the layout's parasitics at the corner")
    parser.add_argument("--out", required=True, help="the loaded copy of the SPEF")
    parser.add_argument("--layout", required=True, help="the make LAYOUT of the DEF")
    parser.add_argument("--work", required=True)
    parser.add_argument("--port", default="clk_core")
    parser.add_argument("--corner", default="ss_100C_1v60")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--probe", type=float, default=0.3, help="probe load (pF)")
    parser.add_argument("--target", type=float, default=4.375, help="latest register without derate (ns)")
    parser.add_argument("--window", type=float, nargs=2, default=[4.30, 4.45])
    parser.add_argument("--limit", type=float, default=4.5)
    options = parser.parse_args()

    driver = root_driver(options.def_file, options.port)
    print(f"root_cap: the {options.port} root net is driven by {driver}")

    # Sessions without and with the probe load
    clean = os.path.join(options.work, "clean")
    probe = os.path.join(options.work, "probe")
    for folder in (clean, probe):
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(f"{folder}/parasitics")
    shutil.copyfile(options.spef, f"{clean}/parasitics/{options.corner}.spef")
    add_cap(options.spef, f"{probe}/parasitics/{options.corner}.spef", driver, options.probe)
    figures = measure([clean, probe], options)

    # The latency grows close to linearly with the root net's load, so the
    # load that puts the later mode on the target is read off the line.
    slopes = {}
    for mode in options.modes:
        (plain, derated), (loaded, loaded_derated) = figures[clean][mode], figures[probe][mode]
        slopes[mode] = ((loaded - plain) / options.probe, (loaded_derated - derated) / options.probe)
        print(f"root_cap: {mode}: latest register {plain:.3f} ns ({derated:.3f} derated) clean, "
              f"{loaded:.3f} ns ({loaded_derated:.3f}) with {options.probe:g} pF")
        if slopes[mode][0] <= 0:
            sys.exit(f"root_cap: the probe load did not delay the {mode} tree")
    load = min((options.target - figures[clean][mode][0]) / slopes[mode][0] for mode in options.modes)
    load = round(load, 3)
    if load <= 0:
        sys.exit(f"root_cap: the clean tree already reaches {options.target} ns")

    failed = False
    for mode in options.modes:
        plain = figures[clean][mode][0] + slopes[mode][0] * load
        derated = figures[clean][mode][1] + slopes[mode][1] * load
        print(f"root_cap: {mode}: predicted {plain:.3f} ns ({derated:.3f} derated) with {load:.3f} pF, "
              f"{options.limit - plain:.3f} ns under the limit without derate, {derated - options.limit:.3f} ns over it with")
        if not options.window[0] <= plain <= options.window[1] or derated <= options.limit:
            failed = True
    if failed:
        sys.exit(f"root_cap: no load puts every mode between {options.window[0]} and {options.window[1]} ns "
                 f"without derate and over {options.limit} ns with it")

    net, total = add_cap(options.spef, options.out, driver, load)
    print(f"root_cap: {load:.3f} pF added at {driver} on net {net}, now {total:.5f} pF, in {options.out}")


if __name__ == "__main__":
    main()
