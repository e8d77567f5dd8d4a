# ===========================================================================
# gds_pins.py : pin shapes drawn as metal in the final GDS
# ===========================================================================

# The flow streams the block's pins on the pin datatype (16) alone. The
# kit's DRC deck and a parent's router read metal on the drawing datatype
# (20), so each top-level pin shape is copied there.
import pya

metals = {68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16 or info.layer not in metals:
        continue
    drawing = layout.layer(info.layer, 20)
    for shape in top.shapes(index).each():
        top.shapes(drawing).insert(shape)
        copied += 1

layout.write(target)
print(f"gds_pins: {copied} pin shapes copied to the drawing datatype")
