# ===========================================================================
# spef_fault.py : deliberate test bug in a copy of a SPEF
# ===========================================================================

import argparse
import os
import sys

PICOFARADS = {"PF": 1.0, "FF": 1e-3}


def spef_name(name):
    """A design name as SPEF writes it, with hierarchy dots escaped."""
    return name.replace(".", "\\.").replace("[", "\\[").replace("]", "\\]")


def add_cap(spef, out, driver, pf):
    """Adds a grounded capacitance of pf picofarads at the driver pin of one
    net, and returns the net's name and its new total in picofarads."""
    instance, pin = driver.rsplit("/", 1)
    wanted = spef_name(instance)
    with open(spef) as source:
        lines = source.readlines()

    # Capacitance unit and the name map's index of the instance
    unit = None
    index = None
    for line in lines:
        words = line.split()
        if words[:1] == ["*C_UNIT"] and len(words) == 3 and words[2].upper() in PICOFARADS:
            unit = float(words[1]) * PICOFARADS[words[2].upper()]
        if len(words) == 2 and words[0].startswith("*") and words[1] in (instance, wanted):
            index = words[0]
            break
        if line.startswith("*PORTS") or line.startswith("*D_NET"):
            break
    if unit is None:
        sys.exit(f"spef_fault: {spef} gives no capacitance unit before its nets")
    added = pf / unit
    node = f"{index or wanted}:{pin}"

    # The net whose connections name that node as its output
    start = None
    found = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["*D_NET"]:
            start = number
        elif words[:3] == ["*I", node, "O"] and start is not None:
            found = start
            break
    if found is None:
        sys.exit(f"spef_fault: no net is driven by {driver} in {spef}")

    header = lines[found].split()
    total = float(header[2]) + added
    lines[found] = f"*D_NET {header[1]} {total:g}\n"
    done = False
    for number in range(found + 1, len(lines)):
        words = lines[number].split()
        if words[:1] == ["*END"]:
            break
        if len(words) == 3 and words[1] == node and not done:
            lines[number] = f"{words[0]} {node} {float(words[2]) + added:g}\n"
            done = True
    if not done:
        sys.exit(f"spef_fault: {node} has no capacitance entry in {spef}")

    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out, "w") as target:
        target.writelines(lines)
    return header[1], total * unit


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    faults = parser.add_subparsers(dest="fault", required=True)

    cap = faults.add_parser("add-cap")
    cap.add_argument("--driver", required=True, help="INSTANCE/PIN of the net's driver")
    cap.add_argument("--pf", type=float, required=True)

    options = parser.parse_args()
    net, total = add_cap(options.spef, options.out, options.driver, options.pf)
    print(f"spef_fault: {options.pf} pF added at {options.driver} on net {net}, now {total:g} pF")


if __name__ == "__main__":
    main()
