# ===========================================================================
# gds_fault.py : one placed cell moved in a GDS copy
# ===========================================================================

# GDS keeps no instance names, so the instance is found in the DEF of the
# same layout and matched in the GDS by master and placement box.
import fnmatch
import os
import re
import sys

import pya

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
STANDARD_CELL_AREA = (81, 4)


def stop(message):
    # klayout -b exits with 0 when sys.exit is given a message, so the
    # message is printed here and the code given alone
    print(f"gds_fault: {message}", file=sys.stderr)
    sys.exit(1)


# Instance in the DEF
units = 1000
found = None
with open(layout_def) as def_file:
    for line in def_file:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        match = COMPONENT.match(line)
        if match and fnmatch.fnmatchcase(match.group(1), instance):
            found = match.groups()
            break
if found is None:
    stop(f"no placed instance matches {instance} in {layout_def}")
name, master, x, y = found

# Same instance in the GDS
layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
cell = layout.cell(master)
if cell is None:
    stop(f"{source} has no cell {master}")
area = cell.bbox_per_layer(layout.layer(*STANDARD_CELL_AREA))
if area.empty():
    stop(f"{master} has no standard-cell area on {STANDARD_CELL_AREA}")
scale = units * layout.dbu
corner = pya.Point(round(int(x) / scale), round(int(y) / scale))
placed = [parent.child_inst() for parent in cell.each_parent_inst()
          if parent.parent_cell_index() == top.cell_index()
          and area.transformed(parent.child_inst().cplx_trans).p1 == corner]
if len(placed) != 1:
    stop(f"{len(placed)} instances of {master} at {corner} in {source}")

# Moved copy
step = round(float(shift) / layout.dbu)
before = placed[0].trans
placed[0].transform(pya.Trans(step, 0))
options = pya.SaveLayoutOptions()
options.format = "GDS2"
layout.write(target + ".partial", options)
os.replace(target + ".partial", target)
print(f"gds_fault: {name} ({master}) moved by {shift} um in x, {before} to {placed[0].trans}")
