#!/usr/bin/env python3
# Coosa-BRC bad masks for the mask comparison

import argparse
import os
import sys

import klayout.db as db

from compare_masks import NAME_PROPERTY, CompareError, read_layer_map

SUPPLIES = ("VDD", "VSS")


def note(message):
    print("mask_cases: " + message, flush=True)


def fail(message):
    note("FAIL " + message)
    sys.exit(1)


def drawing_layer(names, name):
    for key, entry in names.items():
        if entry == name:
            return key
    fail(f"no layer {name} in the layer map")


def load(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {path}")
    return layout, top


def write(layout, folder, case):
    path = os.path.join(folder, case + ".gds")
    layout.write(path)
    note(f"wrote {path}")


# Shapes of one layer in the top cell, lowest first, then leftmost
def top_shapes(layout, top, key):
    shapes = top.shapes(layout.layer(db.LayerInfo(*key)))
    return sorted(shapes.each(), key=lambda shape: (shape.bbox().bottom, shape.bbox().left))


def describe(shape, dbu):
    box = shape.bbox().to_dtype(dbu)
    net = shape.property(NAME_PROPERTY)
    kind = "path" if shape.is_path() else "box" if shape.is_box() else "polygon"
    text = f"{kind} ({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f})"
    return text + f" of net {net}" if net else text


# Move one instance of the top cell right by one site
def move_instance(layout, top, name, site):
    found = [instance for instance in top.each_inst() if instance.property(NAME_PROPERTY) == name]
    if len(found) != 1:
        fail(f"{len(found)} instances named {name} in {top.name}, not 1")
    instance = found[0]
    before = instance.dcplx_trans
    instance.transform(db.Trans(round(site / layout.dbu), 0))
    note(f"moved {name} ({instance.cell.name}) from {before} to {instance.dcplx_trans}")


# Widen the lowest shape of a layer in the top cell, or add a rectangle if it has none
def widen_shape(layout, top, key, name, amount):
    step = round(amount / layout.dbu)
    shapes = top_shapes(layout, top, key)
    if not shapes:
        die = top.bbox()
        box = db.Box(die.left, die.bottom, die.left + 4 * step, die.bottom + step)
        top.shapes(layout.layer(db.LayerInfo(*key))).insert(box)
        note(f"added the rectangle {box.to_dtype(layout.dbu)} on {name} to {top.name}, which had no {name} shape")
        return
    shape = shapes[0]
    before = describe(shape, layout.dbu)
    if shape.is_path():
        shape.path_width += step
    elif shape.is_box():
        shape.box = shape.box.enlarged(0, step // 2)
    else:
        shape.polygon = shape.polygon.sized(step // 2)
    note(f"widened the {name} {before} by {amount} um to {describe(shape, layout.dbu)}")


# Move the lowest signal wire of a layer in the top cell up by one track
def move_wire(layout, top, key, name, track):
    wires = [shape for shape in top_shapes(layout, top, key)
             if shape.is_path() and shape.property(NAME_PROPERTY) not in SUPPLIES]
    if not wires:
        fail(f"no {name} signal wire in {top.name}")
    wire = wires[0]
    before = describe(wire, layout.dbu)
    wire.transform(db.Trans(0, round(track / layout.dbu)))
    note(f"moved the {name} {before} up by {track} um to {describe(wire, layout.dbu)}")


def main():
    parser = argparse.ArgumentParser(description="Write copies of a GDS with one mask fault each")
    parser.add_argument("--gds", required=True, help="GDS to copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--instance", required=True, help="standard cell instance to move")
    parser.add_argument("--site", type=float, default=0.054, help="placement site width in um")
    parser.add_argument("--widen", type=float, default=0.018, help="widening of the M1 shape in um")
    parser.add_argument("--track", type=float, default=0.036, help="M2 track pitch in um")
    parser.add_argument("--out", required=True, help="folder for the copies")
    args = parser.parse_args()

    try:
        names, _ = read_layer_map(args.tech)
    except CompareError as error:
        fail(str(error))
    metal1 = drawing_layer(names, "M1")
    metal2 = drawing_layer(names, "M2")
    os.makedirs(args.out, exist_ok=True)

    # Cell moved by one site
    layout, top = load(args.gds, args.top)
    move_instance(layout, top, args.instance, args.site)
    write(layout, args.out, "moved_cell")

    # M1 shape widened in the top cell
    layout, top = load(args.gds, args.top)
    widen_shape(layout, top, metal1, "M1", args.widen)
    write(layout, args.out, "m1_changed")

    # M2 wire moved by one track
    layout, top = load(args.gds, args.top)
    move_wire(layout, top, metal2, "M2", args.track)
    write(layout, args.out, "m2_changed")

    note("PASS, 3 cases written")


if __name__ == "__main__":
    main()
