# ===========================================================================
# layout_fault.py : deliberate test bugs in a copy of a DEF
# ===========================================================================

import argparse
import fnmatch
import os
import re
import sys

CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def sections(path):
    """Yields (section, line) for every line of a DEF."""
    section = ""
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and words[-1] == ";":
                section = words[0]
            elif words[:1] == ["END"]:
                section = ""
            yield section, line


def net_of(path, wanted):
    """Net names of the wanted (instance, pin) connections, and the drivers of those nets."""
    found = {}
    members = {}
    net = None
    for section, line in sections(path):
        if section != "NETS":
            continue
        words = line.split()
        if words[:1] == ["-"]:
            net = words[1]
        for connection in CONNECTION.findall(line):
            if connection in wanted:
                found[connection] = net
            members.setdefault(net, []).append(connection)
    missing = [f"{inst}/{pin}" for inst, pin in wanted if (inst, pin) not in found]
    if missing:
        sys.exit(f"layout_fault: no net connects {', '.join(missing)} in {path}")
    return found, members


def write(path, target, edit):
    """Writes the edited DEF beside its target first, so that a DEF can be damaged in place."""
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    partial = target + ".partial"
    with open(partial, "w") as out:
        for section, line in sections(path):
            out.write(edit(section, line))
    os.replace(partial, target)


# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------
def swap_master(options, instance=None):
    """Gives one instance another master with the same pins."""
    pattern = instance or options.instance
    chosen = []

    def edit(section, line):
        words = line.split()
        if section == "COMPONENTS" and words[:1] == ["-"] and not chosen and fnmatch.fnmatchcase(words[1], pattern):
            chosen.append((words[1], words[2]))
            return line.replace(f" {words[2]} ", f" {options.master} ", 1)
        return line

    write(options.def_file, options.out, edit)
    if not chosen:
        sys.exit(f"layout_fault: no instance matches {pattern}")
    print(f"layout_fault: {chosen[0][0]} is now {options.master}, was {chosen[0][1]}")


def swap_clock_driver(options):
    """Gives the cell that drives a register's clock pin another master."""
    registers = []
    for section, line in sections(options.def_file):
        words = line.split()
        if section == "COMPONENTS" and words[:1] == ["-"] and fnmatch.fnmatchcase(words[1], options.load):
            registers.append(words[1])
            break
    if not registers:
        sys.exit(f"layout_fault: no instance matches {options.load}")
    found, members = net_of(options.def_file, {(registers[0], options.pin)})
    net = found[(registers[0], options.pin)]
    # A buffer (X) takes the delay cell, an inverter (Y) a weak inverter
    drivers = [(inst, pin) for inst, pin in members[net] if pin in ("X", "Y")]
    if len(drivers) != 1:
        sys.exit(f"layout_fault: net {net} of {registers[0]}/{options.pin} has no single buffer or inverter driving it")
    driver, pin = drivers[0]
    print(f"layout_fault: {registers[0]}/{options.pin} is clocked by {driver} on net {net}")
    if pin == "Y":
        options.master = options.inverter_master
    swap_master(options, instance=driver)


def reconnect_scan_input(options):
    """Takes one flop's scan input off its chain and onto another chain's scan_in port."""
    with open(options.chains) as chains:
        rows = [line.split("\t") for line in chains.read().splitlines()[1:]]
    flops = [row[2] for row in rows if int(row[0]) == options.chain and int(row[1]) == options.position]
    if not flops:
        sys.exit(f"layout_fault: {options.chains} has no flop {options.position} in chain {options.chain}")
    flop = flops[0]
    port = f"scan_in[{options.to_chain}]"
    found, _ = net_of(options.def_file, {(flop, "SCD"), ("PIN", port)})
    old_net, new_net = found[(flop, "SCD")], found[("PIN", port)]
    token = f"( {flop} SCD )"
    net = [None]

    def edit(section, line):
        if section != "NETS":
            return line
        words = line.split()
        if words[:1] == ["-"]:
            net[0] = words[1]
            if net[0] == new_net:
                line = line.replace(f"- {new_net} ", f"- {new_net} {token} ", 1)
        if net[0] == old_net and token in line:
            line = line.replace(f" {token}", "", 1)
        return line

    write(options.def_file, options.out, edit)
    print(f"layout_fault: {flop}/SCD moved from net {old_net} to {new_net}")


def move_pin(options):
    """Places a pin on the opposite edge of the die."""
    die = []
    pin = [None]
    moved = []

    def edit(section, line):
        words = line.split()
        if words[:1] == ["DIEAREA"]:
            die.extend(int(word) for word in words if word.lstrip("-").isdigit())
        if section != "PINS":
            return line
        if words[:1] == ["-"]:
            pin[0] = words[1]
        if pin[0] == options.pin and words[:1] == ["+"] and words[1] in ("PLACED", "FIXED"):
            x = int(words[3])
            x_new = die[2] - x if x < (die[0] + die[2]) // 2 else die[0] + (die[2] - x)
            moved.append((x, x_new))
            return line.replace(f"( {words[3]} ", f"( {x_new} ", 1)
        return line

    write(options.def_file, options.out, edit)
    if not moved:
        sys.exit(f"layout_fault: pin {options.pin} has no placement")
    print(f"layout_fault: pin {options.pin} moved from x = {moved[0][0]} to {moved[0][1]} (DEF units)")


def remove_cluster(options):
    """Takes every cell of one spare cluster out, with its connections."""
    prefix = options.cluster + "_"
    removed = []
    component = [False]

    def edit(section, line):
        words = line.split()
        if section == "COMPONENTS":
            if words[:1] == ["-"]:
                component[0] = words[1].startswith(prefix)
                if component[0]:
                    removed.append(words[1])
            if component[0]:
                return ""
            if words[:1] == ["COMPONENTS"]:
                return line
        if section == "NETS":
            for inst, pin in CONNECTION.findall(line):
                if inst.startswith(prefix):
                    line = line.replace(f" ( {inst} {pin} )", "", 1)
        return line

    write(options.def_file, options.out, edit)
    if not removed:
        sys.exit(f"layout_fault: no cell of cluster {options.cluster}")
    # The count in the COMPONENTS line is corrected after the cells went
    with open(options.out) as layout:
        text = layout.read()
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - len(removed)} ;",
                  text, count=1, flags=re.M)
    with open(options.out, "w") as layout:
        layout.write(text)
    print(f"layout_fault: {len(removed)} cells of {options.cluster} removed")


def cover_spare(options):
    """Lays a met1 stripe of the ground net over one spare cell, which takes
    every access point of its output."""
    origin = []
    for section, line in sections(options.def_file):
        words = line.split()
        if section == "COMPONENTS" and words[:2] == ["-", options.instance]:
            match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
            if match:
                origin.append((int(match.group(1)), int(match.group(2))))
            break
    if not origin:
        sys.exit(f"layout_fault: spare {options.instance} has no placement")
    x, y = origin[0]
    stripe = f"      NEW met1 2720 + SHAPE STRIPE ( {x} {y + 1360} ) ( {x + 4000} {y + 1360} )\n"
    done = [False]
    current = [None]

    def edit(section, line):
        words = line.split()
        if section == "SPECIALNETS" and words[:1] == ["-"]:
            current[0] = words[1]
        if section == "SPECIALNETS" and current[0] == "VSS" and not done[0] and "+ ROUTED" in line:
            done[0] = True
            return line + stripe
        return line

    write(options.def_file, options.out, edit)
    if not done[0]:
        sys.exit(f"layout_fault: no routed VSS special net in {options.def_file}")
    print(f"layout_fault: met1 stripe of VSS laid over {options.instance}")


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", help="the damaged copy; the DEF itself by default")
    parser.add_argument("--touch", action="append", default=[],
                        help="a file dated after the damaged DEF, such as its parasitics")
    faults = parser.add_subparsers(dest="fault", required=True)

    swap = faults.add_parser("swap-master")
    swap.add_argument("--instance", required=True)
    swap.add_argument("--master", required=True)

    driver = faults.add_parser("swap-clock-driver")
    driver.add_argument("--load", required=True)
    driver.add_argument("--pin", default="CLK")
    driver.add_argument("--master", required=True)
    driver.add_argument("--inverter-master", required=True)

    scan = faults.add_parser("reconnect-scan-input")
    scan.add_argument("--chains", required=True)
    scan.add_argument("--chain", type=int, default=0)
    scan.add_argument("--position", type=int, default=5)
    scan.add_argument("--to-chain", type=int, default=1)

    pin = faults.add_parser("move-pin")
    pin.add_argument("--pin", required=True)

    cluster = faults.add_parser("remove-cluster")
    cluster.add_argument("--cluster", required=True)

    cover = faults.add_parser("cover-spare")
    cover.add_argument("--instance", required=True)

    options = parser.parse_args()
    options.out = options.out or options.def_file
    {"swap-master": swap_master, "swap-clock-driver": swap_clock_driver,
     "reconnect-scan-input": reconnect_scan_input, "move-pin": move_pin,
     "remove-cluster": remove_cluster, "cover-spare": cover_spare}[options.fault](options)
    for path in options.touch:
        if not os.path.isfile(path):
            sys.exit(f"layout_fault: {path} does not exist")
        os.utime(path)


if __name__ == "__main__":
    main()
