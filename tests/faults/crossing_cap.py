# ===========================================================================
# crossing_cap.py : divided tree root load sized from the crossing skew
# ===========================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

from root_cap import net_statements
from spef_fault import add_cap


def skew(report, launch, capture):
    """Worst crossing skew of a clock pair in Table 2 of an exit report."""
    if not os.path.exists(report):
        sys.exit(f"crossing_cap: {report} was not written, see {report[:-4]}.log")
    table = False
    with open(report) as text:
        for line in text:
            if line.startswith("Table 2:"):
                table = True
            elif table and not line.strip():
                break
            elif table:
                row = re.match(r"(\S+)\s+(\S+)\s+\d+\s+([-0-9.]+)\s+([-0-9.]+)\s", line)
                if row and row.group(1) == launch and row.group(2) == capture:
                    return max(abs(float(row.group(3))), abs(float(row.group(4))))
    sys.exit(f"crossing_cap: {report} has no row from {launch} to {capture}")


def measure(folders, options):
    """The pair's worst skew in the exit report's session at the corner."""
    runs = []
    for folder in folders:
        report = f"{folder}/exit/{options.mode}.{options.corner}.rpt"
        if os.path.exists(report):
            os.remove(report)
        command = ["make", "--no-print-directory", f"LAYOUT={options.layout}", f"CHECK_DEF={options.def_file}",
                   f"CHECK_DIR={folder}", f"CHECK_SPEF_DIR={folder}/parasitics", report]
        log = open(f"{folder}/make.log", "w")
        runs.append((folder, report, log, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)))
    figures = {}
    for folder, report, log, run in runs:
        code = run.wait()
        log.close()
        if code:
            sys.exit(f"crossing_cap: the exit report session failed, see {folder}/make.log")
        figures[folder] = skew(report, options.launch, options.capture)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True, help="the layout's parasitics at the corner")
    parser.add_argument("--out", required=True, help="the loaded copy of the SPEF")
    parser.add_argument("--layout", required=True, help="the make LAYOUT of the DEF")
    parser.add_argument("--work", required=True)
    parser.add_argument("--source", required=True, help="INSTANCE/PIN that drives the divided tree's root net")
    parser.add_argument("--launch", default="clk_core")
    parser.add_argument("--capture", default="clk_div2")
    parser.add_argument("--corner", default="ss_100C_1v60")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--probe", type=float, default=0.1, help="probe load (pF)")
    parser.add_argument("--target", type=float, default=0.85, help="worst crossing skew (ns)")
    parser.add_argument("--limit", type=float, default=0.7)
    options = parser.parse_args()

    inst, pin = options.source.split("/")
    if not any((inst, pin) in connections for connections in net_statements(options.def_file)):
        sys.exit(f"crossing_cap: {options.source} drives no net in {options.def_file}")

    clean = os.path.join(options.work, "clean")
    probe = os.path.join(options.work, "probe")
    for folder in (clean, probe):
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(f"{folder}/parasitics")
    shutil.copyfile(options.spef, f"{clean}/parasitics/{options.corner}.spef")
    add_cap(options.spef, f"{probe}/parasitics/{options.corner}.spef", options.source, options.probe)
    figures = measure([clean, probe], options)
    start, loaded = figures[clean], figures[probe]
    print(f"crossing_cap: {options.launch} to {options.capture} skew {start:.3f} ns as the DEF stands, "
          f"{loaded:.3f} ns with {options.probe:g} pF at {options.source}")

    # A tree that the DEF's own fault already delays past the target takes
    # no load. Otherwise the load is read off the line through the two.
    if start >= options.target:
        shutil.copyfile(options.spef, options.out)
        print(f"crossing_cap: no load added, {start - options.limit:.3f} ns over the {options.limit} ns limit")
        return
    if loaded <= start:
        sys.exit("crossing_cap: the probe load did not widen the skew")
    load = round((options.target - start) / ((loaded - start) / options.probe), 3)
    predicted = start + (loaded - start) / options.probe * load
    if predicted <= options.limit:
        sys.exit(f"crossing_cap: {load:.3f} pF gives only {predicted:.3f} ns")
    net, total = add_cap(options.spef, options.out, options.source, load)
    print(f"crossing_cap: {load:.3f} pF added at {options.source} on net {net}, now {total:.5f} pF, "
          f"predicted skew {predicted:.3f} ns, {predicted - options.limit:.3f} ns over the limit, in {options.out}")


if __name__ == "__main__":
    main()
