#!/usr/bin/env python3
# ===========================================================================
# fold_gate_copies.py : merge clock gate copies back into their gate
# ===========================================================================

import fnmatch
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\S+)[ \t]+(\\\S+|[\w$]+)\s*\((.*?)\);[ \t]*\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def net_pattern(net):
    # Escaped names end at white space, plain names at any non-word character
    if net.startswith("\\"):
        return re.compile(re.escape(net) + r"(?=\s)")
    return re.compile(r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$])")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: fold_gate_copies.py CELL_PATTERN IN.v OUT.v")
    cell_pattern, source, target = sys.argv[1:]

    with open(source) as handle:
        text = handle.read()

    # Clock gate instances by name
    gates = {}
    for match in INSTANCE.finditer(text):
        if fnmatch.fnmatch(match.group(1), cell_pattern):
            gates[match.group(2).lstrip("\\")] = (match, dict(PIN.findall(match.group(3))))

    # A copy is named after its gate with a suffix. A gate group split into
    # parts gives copies of copies, so each copy goes to the gate at the
    # root of its names, whose output stays.
    def parent_of(name):
        while "_" in name:
            name = name.rsplit("_", 1)[0]
            if name in gates:
                return name
        return None

    copies = []
    for name, (match, pins) in gates.items():
        root = parent_of(name)
        if root is None:
            continue
        while parent_of(root) is not None:
            root = parent_of(root)
        copies.append((match, pins["GCLK"], gates[root][1]["GCLK"]))
        print(f"fold_gate_copies.py: {name} folded into {root}")

    # Copies go last to first, so that earlier offsets stay valid
    for match, _, _ in sorted(copies, key=lambda copy: copy[0].start(), reverse=True):
        text = text[:match.start()] + text[match.end():]

    # Loads of each copy move to the gate's own output
    for _, copy_net, gate_net in copies:
        declaration = re.compile(r"^[ \t]*wire[ \t]+" + re.escape(copy_net) + r"\s*;[ \t]*\n", re.M)
        text = declaration.sub("", text, count=1)
        replacement = gate_net + " " if gate_net.startswith("\\") else gate_net
        text = net_pattern(copy_net).sub(lambda _: replacement, text)

    with open(target, "w") as handle:
        handle.write(text)
    print(f"fold_gate_copies.py: {len(copies)} clock gate copies folded")


if __name__ == "__main__":
    main()
