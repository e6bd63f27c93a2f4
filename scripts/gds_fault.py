#!/usr/bin/env python3
"""Faulty copies of a routed GDS for the layer comparison: one logic cell moved by a site, or one M5 wire moved."""

import argparse
import os
import re
import sys

import klayout.db as db

NAME_PROPERTY = 1
GATES = re.compile(r"(NAND2|NOR2)x\d")


def fail(message):
    print(f"FAIL gds_fault: {message}")
    sys.exit(1)


def lef_block(path, header, end):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{error}")
    match = re.search(rf"^{header}\s*$(.*?)^END {end}\s*$", text, re.M | re.S)
    if not match:
        fail(f"{path}: no {header}")
    return match[1]


def lef_number(block, key, path):
    match = re.search(rf"^\s*{key}\s+([\d.]+)", block, re.M)
    if not match:
        fail(f"{path}: no {key}")
    return float(match[1])


def instance_name(layout, instance):
    for key, value in layout.properties(instance.prop_id) if instance.prop_id else []:
        if key == NAME_PROPERTY:
            return str(value)
    return ""


def move_cell(layout, platform):
    lef = os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef")
    site = lef_block(lef, "SITE asap7sc7p5t", "asap7sc7p5t")
    step = round(float(re.search(r"SIZE\s+([\d.]+)", site)[1]) / layout.dbu)
    boundary = layout.find_layer(100, 0)
    if boundary is None:
        fail("no cell boundary layer (100/0)")
    top = layout.top_cell()
    centre = top.bbox().center()

    # Outlines of every standard cell, and the fillers by their west edge
    outlines = []
    fillers = {}
    for instance in top.each_inst():
        if instance.cell.bbox_per_layer(boundary).empty():
            continue
        outline = instance.cell.bbox_per_layer(boundary).transformed(instance.trans)
        outlines.append((instance, outline))
        if instance.cell.name.startswith("FILLER"):
            fillers[(outline.left, outline.bottom)] = (instance, outline)

    # The NAND2 or NOR2 gate nearest the die centre that has a filler on its east side, so the move
    # stays inside the row; spares are left alone
    candidates = []
    for instance, outline in outlines:
        name = instance_name(layout, instance)
        if not GATES.match(instance.cell.name) or name.startswith("spare_"):
            continue
        neighbour, neighbour_outline = fillers.get((outline.right, outline.bottom), (None, None))
        if neighbour is None or neighbour_outline.height() != outline.height():
            continue
        distance = outline.center().distance(centre)
        candidates.append((distance, outline.left, outline.bottom, name, instance, neighbour))
    if not candidates:
        fail("no NAND2 or NOR2 gate with a filler on its east side")
    distance, left, bottom, name, instance, neighbour = min(candidates, key=lambda item: item[:3])
    instance.trans = db.Trans(db.Vector(step, 0)) * instance.trans
    print(f"gds_fault: moved {name} ({instance.cell.name}) at ({left * layout.dbu:.3f}, {bottom * layout.dbu:.3f}) um "
          f"{step * layout.dbu:.3f} um east over {instance_name(layout, neighbour)} ({neighbour.cell.name}), "
          f"{distance * layout.dbu:.1f} um from the die centre")


def move_wire(layout, platform):
    lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    layer = lef_block(lef, "LAYER M5", "M5")
    pitch = round(lef_number(layer, "PITCH", lef) / layout.dbu)
    width = round(lef_number(layer, "WIDTH", lef) / layout.dbu)
    vertical = re.search(r"DIRECTION\s+VERTICAL", layer) is not None
    index = layout.find_layer(50, 0)
    if index is None:
        fail("no M5 drawing layer (50/0)")
    top = layout.top_cell()
    centre = top.bbox().center()

    # The minimum-width M5 wire nearest the die centre, moved one track across its direction
    candidates = []
    for shape in top.shapes(index).each():
        if shape.is_path() and shape.path_width == width:
            box = shape.bbox()
            candidates.append((box.center().distance(centre), box.left, box.bottom, shape))
    if not candidates:
        fail(f"no M5 wire of width {width * layout.dbu:.3f} um in the top cell")
    distance, left, bottom, shape = min(candidates, key=lambda item: item[:3])
    before = shape.bbox()
    shape.transform(db.Trans(db.Vector(pitch, 0) if vertical else db.Vector(0, pitch)))
    print(f"gds_fault: moved the M5 wire {before.to_dtype(layout.dbu)} um by one pitch "
          f"({pitch * layout.dbu:.3f} um) {'east' if vertical else 'north'}, "
          f"{distance * layout.dbu:.1f} um from the die centre")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("fault", choices=["cell", "m5"])
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.input)
    except RuntimeError as error:
        fail(f"{args.input}: {error}".replace("\n", " "))
    if args.fault == "cell":
        move_cell(layout, args.platform)
    else:
        move_wire(layout, args.platform)

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    layout.write(args.output, options)


if __name__ == "__main__":
    main()
