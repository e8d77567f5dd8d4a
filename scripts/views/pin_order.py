# ===========================================================================
# pin_order.py : written pin order from the final DEF
# ===========================================================================

import statistics
import sys
import textwrap

EDGES = ("west", "south", "east", "north")


# ---------------------------------------------------------------------------
# DEF pins
# ---------------------------------------------------------------------------
def transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


def read_def(path):
    units = None
    die = None
    pins = []
    with open(path) as layout:
        in_pins = False
        statement = []
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                die = numbers[:4]
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                # A pin runs from '-' to the ';' that ends its last placement
                if words[0] == "-" and statement:
                    pins.append(statement)
                    statement = []
                statement += words
        if statement:
            pins.append(statement)
    if units is None or die is None:
        sys.exit(f"pin_order: {path} has no UNITS or DIEAREA")
    return units, [value / units for value in die], [parse_pin(words, units) for words in pins]


def parse_pin(words, units):
    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
    shapes = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT":
            shapes = []
        elif word == "LAYER":
            layer = words[index + 1]
            box = [float(words[index + n]) for n in (3, 4, 7, 8)]
            shapes.append((layer, box))
            index += 9
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y = float(words[index + 2]), float(words[index + 3])
            orient = words[index + 5]
            for layer, (x1, y1, x2, y2) in shapes:
                ax, ay = transform(orient, x1, y1)
                bx, by = transform(orient, x2, y2)
                pin["shapes"].append((layer, [(min(ax, bx) + x) / units, (min(ay, by) + y) / units,
                                              (max(ax, bx) + x) / units, (max(ay, by) + y) / units]))
            index += 6
            continue
        index += 1
    if not pin["shapes"]:
        sys.exit(f"pin_order: pin {pin['name']} has no placed shape")
    return pin


# ---------------------------------------------------------------------------
# Edges and order
# ---------------------------------------------------------------------------
def place_on_edge(pin, die):
    x1 = min(box[0] for _, box in pin["shapes"])
    y1 = min(box[1] for _, box in pin["shapes"])
    x2 = max(box[2] for _, box in pin["shapes"])
    y2 = max(box[3] for _, box in pin["shapes"])
    touching = [edge for edge, hit in zip(EDGES, (x1 <= die[0], y1 <= die[1], x2 >= die[2], y2 >= die[3])) if hit]
    if len(touching) != 1:
        sys.exit(f"pin_order: pin {pin['name']} touches {len(touching)} edges of the die")
    pin["edge"] = touching[0]
    pin["centre"] = ((x1 + x2) / 2, (y1 + y2) / 2)
    pin["position"] = pin["centre"][0] if pin["edge"] in ("south", "north") else pin["centre"][1]
    pin["layer"] = "/".join(sorted({layer for layer, _ in pin["shapes"]}))


def supply_row(pin):
    boxes = [box for _, box in pin["shapes"]]
    across = [min(box[2] - box[0], box[3] - box[1]) for box in boxes]
    horizontal = boxes[0][2] - boxes[0][0] > boxes[0][3] - boxes[0][1]
    centres = sorted(((box[1] + box[3]) / 2 if horizontal else (box[0] + box[2]) / 2) for box in boxes)
    steps = [b - a for a, b in zip(centres, centres[1:])]
    pitch = statistics.median(steps) if steps else 0.0
    layers = "/".join(sorted({layer for layer, _ in pin["shapes"]}))
    return [pin["name"], pin["use"].lower(), layers, "east-west" if horizontal else "north-south",
            str(len(boxes)), f"{min(across):.2f}", f"{pitch:.2f}"]


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------
def table(title, heads, rows):
    widths = [max(len(head), *(len(row[column]) for row in rows)) for column, head in enumerate(heads)]
    rule = "   " + " ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule,
             "   " + " ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    lines += ["   " + " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    return lines


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: pin_order.py FINAL.def PIN_ORDER.rst PINS.tsv")
    def_path, rst_path, tsv_path = sys.argv[1:]
    units, die, pins = read_def(def_path)

    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    for pin in signals:
        place_on_edge(pin, die)
    signals.sort(key=lambda pin: (EDGES.index(pin["edge"]), pin["position"], pin["name"]))
    order = {}
    for pin in signals:
        order[pin["edge"]] = order.get(pin["edge"], 0) + 1
        pin["order"] = order[pin["edge"]]

    rows = [[pin["edge"], str(pin["order"]), f"``{pin['name']}``", pin["direction"].lower(), pin["layer"],
             f"{pin['position']:.3f}"] for pin in signals]
    counts = [f"{order[edge]} on the {edge} edge" for edge in EDGES if edge in order]
    counts = ", ".join(counts[:-1]) + " and " + counts[-1] if len(counts) > 1 else counts[0]
    text = textwrap.wrap(
        f"The outline is {die[2] - die[0]:,.1f} x {die[3] - die[1]:,.1f} um. The routed layout has "
        f"{len(signals)} signal pins, {counts}. They are listed below in order along each edge. "
        "A position is the centre of the pin in um, taken along the edge from its south or west end.", 76)
    text += [""]
    text += table("Signal pins", ["Edge", "Order", "Pin", "Direction", "Layer", "Position (um)"], rows)
    text += ["The supply pins are straps across the block, as listed below.", ""]
    text += table("Supply pins", ["Net", "Use", "Layer", "Direction", "Straps", "Width (um)", "Pitch (um)"],
                  [supply_row(pin) for pin in supplies])
    with open(rst_path, "w") as out:
        out.write("\n".join(text).rstrip() + "\n")

    with open(tsv_path, "w") as out:
        out.write("die\t" + "\t".join(f"{value:.3f}" for value in die) + "\n")
        for pin in signals + supplies:
            for layer, box in pin["shapes"]:
                out.write("\t".join([pin["name"], pin["direction"], pin["use"], pin.get("edge", "-"),
                                     str(pin.get("order", 0)), layer] + [f"{value:.3f}" for value in box]) + "\n")


if __name__ == "__main__":
    main()
