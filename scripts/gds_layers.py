#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files, and the masks that differ."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROUTING = re.compile(r"[MV][1-9]\d*")


def fail(message):
    print(f"FAIL gds_layers: {message}")
    sys.exit(1)


def layer_map(platform, extra):
    # Names from the colour table first, then the stream map of the technology file, which alone
    # names a few pairs (235/0 is DIEAREA there and has no name in the colour table)
    names = {}
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    technology = os.path.join(platform, "KLayout", "asap7.lyt")
    try:
        for entry in ElementTree.parse(properties).iter("properties"):
            name = re.sub(r"^\d+\s*/\s*\d+\s+", "", (entry.findtext("name") or "").strip())
            source = re.match(r"(\d+)/(\d+)", (entry.findtext("source") or "").strip())
            if name and source:
                names.setdefault((int(source[1]), int(source[2])), name)
        for element in ElementTree.parse(technology).iter("layer-map"):
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", element.text or ""):
                names.setdefault((int(layer), int(datatype)), name)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"layer map: {error}")
    if not names:
        fail(f"layer map: no layer named in {properties} or {technology}")
    names.update(extra)
    return names


def stack_name(name):
    return re.split(r"[ .]", name)[0]


def read_gds(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {error}".replace("\n", " "))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells, expected one")
    return layout


def texts(layout, pair):
    index = layout.find_layer(*pair)
    found = set()
    if index is None:
        return found
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


class Difference(db.TileOutputReceiver):
    def __init__(self):
        self.region = db.Region()
        self.expected = None
        self.tiles = 0
        self.finished = False

    def begin(self, columns, rows, origin, width, height, frame):
        # A layout that fits in one tile is given as 0 by 0
        self.expected = max(columns * rows, 1)

    def put(self, column, row, tile, result, dbu, clip):
        self.tiles += 1
        self.region.insert(result)

    def finish(self, success):
        self.finished = success


def xor(first, second, pairs, tile_um, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.dbu = first.dbu
    receivers = {}
    script = []
    for number, pair in enumerate(pairs):
        for tag, layout in (("first", first), ("second", second)):
            index = layout.find_layer(*pair)
            if index is None:
                processor.input(f"{tag}{number}", db.Region())
            else:
                processor.input(f"{tag}{number}", layout.top_cell().begin_shapes_rec(index))
        receivers[pair] = Difference()
        processor.output(f"xor{number}", receivers[pair])
        # _tile is nil when the whole layout fits in one tile
        difference = f"(first{number} ^ second{number})"
        script.append(f"_output(xor{number}, _tile ? {difference} & _tile : {difference}, false);")
    processor.queue(" ".join(script))
    try:
        processor.execute("gds_layers")
    except RuntimeError as error:
        fail(f"XOR run: {error}".replace("\n", " "))

    # A receiver that missed a tile or was never finished means the run stopped early, and an
    # empty XOR from it proves nothing
    tiles = None
    for pair, receiver in receivers.items():
        if not receiver.finished or receiver.expected is None or receiver.tiles != receiver.expected:
            fail(f"XOR run of {pair[0]}/{pair[1]} did not finish: {receiver.tiles} of {receiver.expected} tiles")
        tiles = receiver.expected
    return receivers, tiles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("report")
    parser.add_argument("--held", default="", metavar="LAYER,...",
                        help="layers that must not differ besides the base layers, such as V4,M5")
    parser.add_argument("--name", action="append", default=[], metavar="L/D=NAME",
                        help="name a layer/datatype pair that the layer map lacks")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--tile-um", type=float, default=20.0)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    # Layer map and the held layers
    extra = {}
    for item in args.name:
        match = re.fullmatch(r"(\d+)/(\d+)=(\S+)", item)
        if not match:
            fail(f"--name {item}: expected LAYER/DATATYPE=NAME")
        extra[(int(match[1]), int(match[2]))] = match[3]
    names = layer_map(args.platform, extra)
    args.held = [layer for layer in args.held.split(",") if layer]
    stack = {stack_name(name) for name in names.values()}
    unknown = [layer for layer in args.held if layer not in stack]
    if unknown:
        fail(f"held layers not in the layer map: {' '.join(unknown)}")
    held_numbers = {pair[0] for pair, name in names.items() if stack_name(name) in args.held}

    # Both files and every pair either holds
    first = read_gds(args.first)
    second = read_gds(args.second)
    if abs(first.dbu - second.dbu) > 1e-12:
        fail(f"database units differ: {first.dbu} and {second.dbu} um")
    pairs = sorted({(info.layer, info.datatype)
                    for layout in (first, second)
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    unnamed = [f"{layer}/{datatype}" for layer, datatype in pairs if (layer, datatype) not in names]
    if unnamed:
        fail(f"layers that the layer map does not name: {' '.join(unnamed)}")
    for layer in args.held:
        if not any(stack_name(names[pair]) == layer for pair in pairs):
            fail(f"held layer {layer} is in neither file")

    # Base layers: every pair outside the metal and via stack from M1 up
    role = {}
    for pair in pairs:
        if pair[0] in held_numbers:
            role[pair] = "held"
        elif ROUTING.fullmatch(stack_name(names[pair])):
            role[pair] = "metal"
        else:
            role[pair] = "base"
    if "base" not in role.values():
        fail("no base layer in either file")

    # XOR of the flattened shapes, tile by tile, and the texts compared as a set
    receivers, tiles = xor(first, second, pairs, args.tile_um, args.threads)
    rows = []
    for pair in pairs:
        region = receivers[pair].region.merged()
        text_changes = len(texts(first, pair) ^ texts(second, pair))
        differs = not region.is_empty() or text_changes > 0
        extent = ""
        if not region.is_empty():
            box = region.bbox().to_dtype(first.dbu)
            extent = f"({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f})"
        rows.append((names[pair], pair, role[pair], region.count(), region.area() * first.dbu ** 2,
                     text_changes, differs, extent))
    seconds = time.time() - start

    # Report
    columns = ["layer", "pair", "class", "polygons", "area_um2", "texts", "differs", "must_not_differ", "extent_um"]
    table = [columns]
    for name, pair, kind, polygons, area, text_changes, differs, extent in rows:
        table.append([name, f"{pair[0]}/{pair[1]}", kind, str(polygons), f"{area:.6f}", str(text_changes),
                      "yes" if differs else "no", "yes" if kind != "metal" else "no", extent])
    widths = [max(len(row[column]) for row in table) for column in range(len(columns))]
    order = {}
    for pair, name in names.items():
        order.setdefault(stack_name(name), len(order))
    # Only a change of the drawing datatype makes a mask, not a pin or label change alone
    masks = sorted({stack_name(name) for name, pair, *_, differs, extent in rows if differs and pair[1] == 0},
                   key=lambda layer: order.get(layer, len(order)))
    try:
        with open(args.report, "w") as report:
            report.write(f"first: {args.first}\nsecond: {args.second}\n")
            report.write(f"layer map: {args.platform}/KLayout/asap7.lyp and asap7.lyt\n")
            report.write(f"held: {' '.join(args.held) or 'none'}\n")
            report.write(f"run: {tiles} tiles of {args.tile_um:g} um, {args.threads} threads, {seconds:.1f} s\n\n")
            for row in table:
                report.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
            report.write(f"\nmasks: {' '.join(masks) or 'none'}\n")
    except OSError as error:
        fail(f"report: {error}")
    for row in table[1:]:
        if row[6] == "yes":
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    # Verdict
    changed = {"base": [], "held": [], "metal": []}
    for name, pair, kind, polygons, area, text_changes, differs, extent in rows:
        if differs:
            changed[kind].append(f"{name} ({pair[0]}/{pair[1]})")
    base, held = changed["base"], changed["held"]
    where = f"{args.first} against {args.second}"
    faults = []
    if base:
        faults.append(f"base layers differ: {', '.join(base)}")
    if held:
        faults.append(f"held layers differ: {', '.join(held)}")
    if faults:
        fail(f"{where}: {' and '.join(faults)}")
    print(f"PASS gds_layers: {where}: {len(pairs)} layer/datatype pairs in {seconds:.0f} s, "
          f"base and held layers equal, masks {' '.join(masks) or 'none'}")


if __name__ == "__main__":
    main()
