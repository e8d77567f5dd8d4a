#!/usr/bin/env python3
# ===========================================================================
# mask_list.py : masks that differ between two GDS files
# ===========================================================================

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

INTERCONNECT = ("li1", "mcon", "met1", "met2", "met3", "met4", "met5", "via", "via2", "via3", "via4")
OPTIONS = ("old", "new", "top", "report", "require", "keep", "threads", "layer_map", "non_mask")
TILE_UM = 200.0
HASH_MASK = (1 << 64) - 1


class Failure(Exception):
    pass


class AreaSum(pya.TileOutputReceiver):
    def __init__(self):
        self.area = 0

    def put(self, ix, iy, tile, area, dbu, clip):
        self.area += area


def arguments():
    parser = argparse.ArgumentParser(description="Lists the masks that differ between two GDS files.")
    parser.add_argument("--old", required=True, help="GDS of the earlier release")
    parser.add_argument("--new", required=True, help="GDS of the revision")
    parser.add_argument("--top", required=True, help="top cell in both files")
    parser.add_argument("--report", help="file for the report")
    parser.add_argument("--require", default="", help="masks that must be on the list, comma separated")
    parser.add_argument("--keep", default="", help="interconnect masks that must not change, comma separated")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layer-map", help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--non-mask", default="", help="LAYER/DATATYPE pairs the map lacks that are no mask")

    # Under klayout -b -r the options arrive as -rd variables
    given = globals()
    if any(name in given for name in OPTIONS):
        argv = [f"--{name.replace('_', '-')}={given[name]}" for name in OPTIONS if name in given]
    else:
        argv = sys.argv[1:]
    return parser.parse_args(argv)


def pair_text(pair):
    return f"{pair[0]}/{pair[1]}"


def parse_pairs(text):
    pairs = set()
    for word in filter(None, (part.strip() for part in text.split(","))):
        layer, _, datatype = word.partition("/")
        if not (layer.isdigit() and datatype.isdigit()):
            raise Failure(f"{word} is not LAYER/DATATYPE")
        pairs.add((int(layer), int(datatype)))
    return pairs


def layer_names(path):
    """Layer names by GDS layer and datatype, from the kit's layer properties."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the layer map {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").split("@")[0]
        layer, _, datatype = source.partition("/")
        if layer.isdigit() and datatype.isdigit():
            names[(int(layer), int(datatype))] = (entry.findtext("name") or "").split(" - ")[0].strip()
    if not names:
        raise Failure(f"the layer map {path} names no GDS layer")
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Failure(f"cannot read {path}")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {str(error).splitlines()[0]}")
    top_cell = layout.cell(top_name)
    if top_cell is None:
        raise Failure(f"{path} has no cell {top_name}")
    return layout, top_cell


def shapes(top_cell, index, flags):
    iterator = top_cell.begin_shapes_rec(index)
    iterator.shape_flags = flags
    return iterator


def text_digest(top_cell, index):
    """Count and an order-free hash of the flat texts, string and position."""
    # The string hash is seeded per process, so a digest is compared only
    # with another of the same run.
    texts = pya.Texts(shapes(top_cell, index, pya.Shapes.STexts))
    digest = 0
    for text in texts.each():
        digest = (digest + hash((text.string, text.x, text.y))) & HASH_MASK
    return texts.count(), digest


def write_report(options, lines):
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.report:
        os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
        with open(options.report, "w") as out:
            out.write(text)


def compare(options):
    started = time.time()
    names = layer_names(options.layer_map)
    non_mask = parse_pairs(options.non_mask)
    required = [mask.strip() for mask in options.require.split(",") if mask.strip()]
    kept = [mask.strip() for mask in options.keep.split(",") if mask.strip()]
    unknown = [mask for mask in required + kept if mask not in INTERCONNECT]
    if unknown:
        raise Failure(f"not an interconnect layer: {', '.join(unknown)}")

    # Layouts
    old_layout, old_top = read_layout(options.old, options.top)
    new_layout, new_top = read_layout(options.new, options.top)
    if abs(old_layout.dbu - new_layout.dbu) > 1e-9:
        raise Failure(f"database units differ: {old_layout.dbu} and {new_layout.dbu} um")
    print(f"mask_list: read both files in {time.time() - started:.0f} s")

    # Layers under the top cell of either file
    any_shape = pya.Shapes.SAll
    geometry = pya.Shapes.SPolygons | pya.Shapes.SBoxes | pya.Shapes.SPaths
    pairs = set()
    for layout, top_cell in ((old_layout, old_top), (new_layout, new_top)):
        for index in layout.layer_indexes():
            if not shapes(top_cell, index, any_shape).at_end():
                info = layout.get_info(index)
                pairs.add((info.layer, info.datatype))
    rows = {}
    for pair in sorted(pairs):
        name = names.get(pair, "")
        if name:
            group = "interconnect" if name.split(".")[0] in INTERCONNECT else "front end"
        else:
            group = "non-mask" if pair in non_mask else "unnamed"
        rows[pair] = {
            "name": name or "-",
            "class": group,
            "old": old_layout.layer(*pair),
            "new": new_layout.layer(*pair),
        }

    # Polygon XOR by tiles
    # The flat layout holds about 120 million shapes, so each tile is
    # flattened and compared on its own to bound memory.
    processor = pya.TilingProcessor()
    processor.dbu = old_layout.dbu
    processor.threads = options.threads
    processor.tile_size(TILE_UM, TILE_UM)
    for number, (pair, row) in enumerate(rows.items()):
        row["sum"] = AreaSum()
        processor.input(f"a{number}", shapes(old_top, row["old"], geometry))
        processor.input(f"b{number}", shapes(new_top, row["new"], geometry))
        processor.output(f"o{number}", row["sum"])
        processor.queue(f"var x{number} = a{number} ^ b{number}; "
                        f"_output(o{number}, _tile ? x{number}.area(_tile.bbox) : x{number}.area)")
    processor.execute("mask_list")
    print(f"mask_list: compared polygons of {len(rows)} layers at {time.time() - started:.0f} s")

    # Texts by count and digest
    for row in rows.values():
        row["xor_um2"] = row["sum"].area * old_layout.dbu ** 2
        row["texts"] = None
        row["differs"] = row["sum"].area > 0
        old_texts = not shapes(old_top, row["old"], pya.Shapes.STexts).at_end()
        new_texts = not shapes(new_top, row["new"], pya.Shapes.STexts).at_end()
        if old_texts or new_texts:
            old_count, old_digest = text_digest(old_top, row["old"])
            new_count, new_digest = text_digest(new_top, row["new"])
            row["texts"] = (old_count, new_count)
            row["differs"] = row["differs"] or (old_count, old_digest) != (new_count, new_digest)
    print(f"mask_list: compared texts at {time.time() - started:.0f} s")

    # Verdict
    def listed(group):
        return [f"{row['name']} {pair_text(pair)}".lstrip("- ") for pair, row in rows.items()
                if row["class"] == group and row["differs"]]

    masks = [mask for mask in INTERCONNECT
             if any(row["differs"] and row["name"].split(".")[0] == mask for row in rows.values())]
    reasons = []
    unnamed = [pair_text(pair) for pair, row in rows.items() if row["class"] == "unnamed"]
    if unnamed:
        reasons.append(f"layers the map does not name: {', '.join(unnamed)}")
    if listed("front end"):
        reasons.append(f"front-end layers differ: {', '.join(listed('front end'))}")
    if listed("non-mask"):
        reasons.append(f"non-mask layers differ: {', '.join(listed('non-mask'))}")
    changed = [mask for mask in kept if mask in masks]
    if changed:
        reasons.append(f"kept masks differ: {', '.join(changed)}")
    unchanged = [mask for mask in required if mask not in masks]
    if unchanged:
        reasons.append(f"required masks unchanged: {', '.join(unchanged)}")

    # Report
    order = {"unnamed": 0, "non-mask": 1, "front end": 2, "interconnect": 3}
    lines = [
        f"Mask list of {options.top}",
        "",
        f"old        {options.old}",
        f"new        {options.new}",
        f"layer map  {options.layer_map}",
        f"required   {', '.join(required) or 'none'}",
        f"kept       {', '.join(kept) or 'none'}",
        "",
        f"{'layer':<22} {'gds':<8} {'class':<13} {'differs':<8} {'xor area (um2)':>15} {'texts old':>10} {'texts new':>10}",
    ]
    for pair, row in sorted(rows.items(), key=lambda item: (order[item[1]["class"]], item[0])):
        old_count, new_count = row["texts"] or ("-", "-")
        lines.append(f"{row['name']:<22} {pair_text(pair):<8} {row['class']:<13} {'yes' if row['differs'] else 'no':<8} "
                     f"{row['xor_um2']:>15.4f} {old_count:>10} {new_count:>10}")
    lines.append("")
    if reasons:
        lines.append(f"MASK LIST FAIL: {'; '.join(reasons)}")
    else:
        lines.append(f"MASK LIST PASS: {', '.join(masks) or 'none'}")
    write_report(options, lines)
    print(f"mask_list: done in {time.time() - started:.0f} s")
    return not reasons


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
options = arguments()
if not options.layer_map:
    kit = os.environ.get("PDK", "sky130A")
    options.layer_map = os.path.join(os.environ.get("PDK_ROOT", ""), kit, "libs.tech", "klayout", "tech", f"{kit}.lyp")
try:
    passed = compare(options)
except Failure as error:
    write_report(options, [f"MASK LIST FAIL: {error}"])
    passed = False
except Exception as error:
    write_report(options, [f"MASK LIST FAIL: {type(error).__name__}: {str(error).splitlines()[0]}"])
    passed = False
sys.exit(0 if passed else 1)
