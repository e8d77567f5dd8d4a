#!/usr/bin/env python3
# ===========================================================================
# drop_ports.py : turn top-level netlist outputs into internal wires
# ===========================================================================

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py TOP IN.v OUT.v PORT..")
    top, source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])

    with open(source) as handle:
        text = handle.read()

    # Top module header
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports.py: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_ports.py: {top} has no port {' '.join(sorted(missing))}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Declarations become wires, so that drivers and readers stay connected
    end = text.find("endmodule", header.start())
    body = text[header.start():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire {match.group(2) or ''}{port};", body)
        if count != 1:
            sys.exit(f"drop_ports.py: {count} output declarations of {port} in {top}")
    text = text[:header.start()] + body + text[end:]

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
