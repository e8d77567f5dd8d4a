# ===========================================================================
# views_fault.py : deliberate test bug in a built abstract
# ===========================================================================

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: views_fault.py ABSTRACT.lef PIN")
    path, pin = sys.argv[1:]
    with open(path) as lef:
        text = lef.read()

    # The pin's whole group goes, as if the abstract had lost it
    group = re.compile(r"^  PIN " + re.escape(pin) + r"\n.*?^  END " + re.escape(pin) + r"\n", re.S | re.M)
    text, count = group.subn("", text)
    if count != 1:
        sys.exit(f"views_fault: {path} has {count} groups for pin {pin}")
    with open(path, "w") as lef:
        lef.write(text)
    print(f"views_fault: pin {pin} taken out of {path}")


if __name__ == "__main__":
    main()
