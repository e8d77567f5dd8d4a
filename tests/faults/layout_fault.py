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


def components(path, wanted=None):
    """Master, origin and orientation of each placed component, or of the
    wanted ones: {name: (master, x, y, orientation)}."""
    found = {}
    text = ""
    for section, line in sections(path):
        if section != "COMPONENTS":
            continue
        text = text + " " + line if text else line
        if ";" not in line:
            continue
        words = text.split()
        text = ""
        if words[:1] != ["-"] or (wanted is not None and words[1] not in wanted):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
        if place:
            found[words[1]] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))
        else:
            found[words[1]] = (words[2], None, None, None)
    return found


def master_sizes(lefs):
    """Width and height in microns of every macro of the LEF files."""
    sizes = {}
    for lef in lefs:
        master = None
        with open(lef) as library:
            for line in library:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master and len(words) >= 4:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def database_units(path):
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
            if words[:1] == ["COMPONENTS"]:
                break
    sys.exit(f"layout_fault: {path} gives no distance units before its components")


def centres(placed, sizes, units):
    """Cell centres in database units, as the layout's bounding boxes give them."""
    points = {}
    for name, (master, x, y, orientation) in placed.items():
        if x is None:
            continue
        if master not in sizes:
            sys.exit(f"layout_fault: no LEF gives the size of {master}")
        width, height = (round(size * units) for size in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        points[name] = ((2 * x + width) // 2, (2 * y + height) // 2)
    return points


# Buffers and inverters by master, for faults that keep a cell's kind
KINDS = {"buffer": re.compile(r"__(clk)?buf_\d+$"), "inverter": re.compile(r"__(clk)?inv(lp)?_\d+$")}


def kind_of(master):
    return next((kind for kind, pattern in KINDS.items() if pattern.search(master)), None)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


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
    """Gives one instance another master with the same pins. With a kind,
    the first match in name order whose master is of that kind is taken."""
    pattern = instance or options.instance
    kind = getattr(options, "kind", None)
    matches = {name: entry[0] for name, entry in components(options.def_file).items()
               if fnmatch.fnmatchcase(name, pattern) and (kind is None or kind_of(entry[0]) == kind)}
    if not matches:
        sys.exit(f"layout_fault: no instance matches {pattern}" + (f" with a {kind} master" if kind else ""))
    chosen = sorted(matches, key=natural)[0]
    if kind:
        print(f"layout_fault: {len(matches)} of {pattern} are {kind}s: {', '.join(sorted(matches, key=natural))}")
    replace_masters(options, {chosen: options.master})
    print(f"layout_fault: {chosen} is now {options.master}, was {matches[chosen]}")


def replace_masters(options, masters):
    """Writes the DEF with each named instance on its new master."""
    done = set()

    def edit(section, line):
        words = line.split()
        if section == "COMPONENTS" and words[:1] == ["-"] and words[1] in masters and words[1] not in done:
            done.add(words[1])
            return line.replace(f" {words[2]} ", f" {masters[words[1]]} ", 1)
        return line

    write(options.def_file, options.out, edit)
    if done != set(masters):
        sys.exit(f"layout_fault: {', '.join(sorted(set(masters) - done))} not found in {options.def_file}")


def swap_tree_root(options):
    """Gives the buffers and inverters that a clock source pin drives the
    weakest master of their kind, which makes that whole tree late."""
    instance, pin = options.source.rsplit("/", 1)
    found, members = net_of(options.def_file, {(instance, pin)})
    net = found[(instance, pin)]
    loads = [inst for inst, load_pin in members[net] if (inst, load_pin) != (instance, pin) and inst != "PIN"]
    placed = components(options.def_file, set(loads))
    masters = {}
    for load in loads:
        kind = kind_of(placed[load][0]) if load in placed else None
        if kind:
            masters[load] = options.buffer_master if kind == "buffer" else options.inverter_master
    if not masters:
        sys.exit(f"layout_fault: {options.source} drives no buffer or inverter on net {net}")
    replace_masters(options, masters)
    for load, master in sorted(masters.items()):
        print(f"layout_fault: {load} on net {net} of {options.source} is now {master}, was {placed[load][0]}")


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


SPARE = re.compile(r"^(spare_\d+)_([a-z0-9]+)(_\d+)?$")
REGISTER = re.compile(r"^sky130_fd_sc_hd__s?e?df")


def sole_cluster(options):
    """The cluster whose removal leaves a register farthest from any other
    cluster, among those that are the only cluster within reach of at least
    one register. Sites and distances are the spare report's: the middle of
    the cluster's cell centres, Manhattan to each register's centre."""
    placed = {name: entry for name, entry in components(options.def_file).items()
              if not re.match(r"^sky130_fd_sc_hd__(fill|tapvpwrvgnd)_", entry[0])
              and (SPARE.match(name) or REGISTER.match(entry[0]))}
    units = database_units(options.def_file)
    points = centres(placed, master_sizes(options.lef), units)
    cells = {}
    registers = []
    for name in placed:
        if name not in points:
            continue
        spare = SPARE.match(name)
        if spare:
            cells.setdefault(spare.group(1), []).append(points[name])
        else:
            registers.append((name, *points[name]))
    if not cells or not registers:
        sys.exit(f"layout_fault: {options.def_file} has {len(cells)} spare clusters and {len(registers)} registers")
    sites = {cluster: ((min(x for x, y in found) + max(x for x, y in found)) // 2,
                       (min(y for x, y in found) + max(y for x, y in found)) // 2)
             for cluster, found in cells.items()}

    reach = options.within * units
    orphans = {}
    for name, x, y in registers:
        near = sorted((abs(x - sx) + abs(y - sy), cluster) for cluster, (sx, sy) in sites.items())
        if near[0][0] <= reach and (len(near) == 1 or near[1][0] > reach):
            orphans.setdefault(near[0][1], []).append((near[1][0] if len(near) > 1 else float("inf"), name))
    if not orphans:
        sys.exit(f"layout_fault: every register within {options.within:g} um of a cluster has a second one within reach")
    cluster = max(orphans, key=lambda found: (max(orphans[found]), found))
    distance, register = max(orphans[cluster])
    print(f"layout_fault: {len(orphans)} clusters are the only one within {options.within:g} um of some register")
    print(f"layout_fault: without {cluster}, {len(orphans[cluster])} registers lose their only cluster in reach, "
          f"the farthest {register} at {distance / units:.1f} um, {distance / units - options.within:.1f} um over")
    return cluster


def remove_cluster(options):
    """Takes every cell of one spare cluster out, with its connections."""
    if not options.cluster and not options.lef:
        sys.exit("layout_fault: remove-cluster needs --cluster, or --lef to choose one by reach")
    cluster = options.cluster or sole_cluster(options)
    prefix = cluster + "_"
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
        sys.exit(f"layout_fault: no cell of cluster {cluster}")
    # The count in the COMPONENTS line is corrected after the cells went
    with open(options.out) as layout:
        text = layout.read()
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - len(removed)} ;",
                  text, count=1, flags=re.M)
    with open(options.out, "w") as layout:
        layout.write(text)
    print(f"layout_fault: {len(removed)} cells of {cluster} removed")


def cover_spare(options):
    """Lays a met1 stripe of the ground net over one spare cell, which takes
    every access point of its output. With a kind, the first spare of that
    kind in name order whose output has no net is covered."""
    if not options.instance and not options.kind:
        sys.exit("layout_fault: cover-spare needs --instance or --kind")
    instance = options.instance
    if not instance:
        spares = [name for name in components(options.def_file)
                  if SPARE.match(name) and SPARE.match(name).group(2) == options.kind]
        used = set()
        for section, line in sections(options.def_file):
            if section == "NETS":
                used.update(inst for inst, pin in CONNECTION.findall(line) if pin in ("X", "Y", "Q", "Q_N"))
        free = sorted((name for name in spares if name not in used), key=natural)
        if not free:
            sys.exit(f"layout_fault: no unused spare of kind {options.kind}")
        instance = free[0]
        print(f"layout_fault: {len(free)} of {len(spares)} spares of kind {options.kind} are unused")
    placed = components(options.def_file, {instance})
    if instance not in placed or placed[instance][1] is None:
        sys.exit(f"layout_fault: spare {instance} has no placement")
    master, x, y, orientation = placed[instance]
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
    print(f"layout_fault: met1 stripe of VSS laid over {instance} ({master})")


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
    swap.add_argument("--instance", required=True, help="a name or glob pattern")
    swap.add_argument("--kind", choices=sorted(KINDS), help="only instances whose master is of this kind")
    swap.add_argument("--master", required=True)

    root = faults.add_parser("swap-tree-root")
    root.add_argument("--source", required=True, help="INSTANCE/PIN that drives the tree's root net")
    root.add_argument("--buffer-master", required=True)
    root.add_argument("--inverter-master", required=True)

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
    cluster.add_argument("--cluster", help="the cluster; else chosen by reach from the registers")
    cluster.add_argument("--within", type=float, default=150.0, help="the spare report's reach (um)")
    cluster.add_argument("--lef", action="append", default=[], help="LEF files that give the cells' sizes")

    cover = faults.add_parser("cover-spare")
    cover.add_argument("--instance")
    cover.add_argument("--kind", help="a spare kind, as in spare_CLUSTER_KIND")

    options = parser.parse_args()
    options.out = options.out or options.def_file
    {"swap-master": swap_master, "swap-tree-root": swap_tree_root, "swap-clock-driver": swap_clock_driver,
     "reconnect-scan-input": reconnect_scan_input, "move-pin": move_pin,
     "remove-cluster": remove_cluster, "cover-spare": cover_spare}[options.fault](options)
    for path in options.touch:
        if not os.path.isfile(path):
            sys.exit(f"layout_fault: {path} does not exist")
        os.utime(path)


if __name__ == "__main__":
    main()
