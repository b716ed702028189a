#!/usr/bin/env python3
# Coosa-BRC mask comparison

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

NAME_PROPERTY = 1
LISTED = 20


class CompareError(Exception):
    pass


def note(message):
    print("compare_masks: " + message, flush=True)


# Read layer names from the technology's LEF/DEF layer map and its layer properties
def read_layer_map(tech_path):
    try:
        root = ElementTree.parse(tech_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the technology file {tech_path}: {error}")
    names = {}
    groups = {}

    def add(key, name, group):
        names.setdefault(key, name)
        groups.setdefault(group, set()).add(key)
        groups.setdefault(name, set()).add(key)

    mapping = root.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", mapping):
        add((int(layer), int(datatype)), name, name.split(".")[0])
    properties_file = root.findtext("layer-properties_file")
    if properties_file:
        properties_path = os.path.join(os.path.dirname(tech_path), properties_file)
        try:
            properties = ElementTree.parse(properties_path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise CompareError(f"cannot read the layer properties {properties_path}: {error}")
        for entry in properties.iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            label = re.match(r"\s*\d+\s*/\s*\d+\s+(\S.*?)\s*$", entry.findtext("name") or "")
            if source and label:
                add((int(source.group(1)), int(source.group(2))), label.group(1), label.group(1).split()[0])
    if not names:
        raise CompareError(f"no layer map in {tech_path}")
    return names, groups


def layer_text(key, names):
    return f"{key[0]}/{key[1]} {names.get(key, '(not in the layer map)')}"


def read_layout(path, top_name, role):
    if not os.path.isfile(path):
        raise CompareError(f"{role} GDS {path} does not exist")
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read the {role} GDS {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f"no cell {top_name} in the {role} GDS {path}")
    note(f"read {role} {path}: {layout.cells()} cells, {top.child_instances()} instances in {top_name} "
         f"({time.time() - start:.1f} s)")
    return layout, top


# Count the flat polygons and texts per layer from each cell's count of placements under the top
def flat_counts(layout, top):
    placements = Counter({top.cell_index(): 1})
    below = set(top.called_cells()) | {top.cell_index()}
    for index in layout.each_cell_top_down():
        if index not in below or not placements[index]:
            continue
        for instance in layout.cell(index).each_inst():
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            placements[instance.cell_index] += placements[index] * size
    counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        polygons = texts = 0
        for index, times in placements.items():
            shapes = layout.cell(index).shapes(layer_index)
            if shapes.is_empty():
                continue
            cell_texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
            polygons += times * (shapes.size() - cell_texts)
            texts += times * cell_texts
        counts[(info.layer, info.datatype)] = (polygons, texts)
    return counts


def layer_index(layout, key):
    return layout.layer(db.LayerInfo(*key))


# XOR of the flattened, merged polygons of one layer, computed in tiles on several threads
def polygon_xor(base, base_top, final, final_top, key, tile, threads):
    processor = db.TilingProcessor()
    processor.input("base", base_top.begin_shapes_rec(layer_index(base, key)))
    processor.input("final", final_top.begin_shapes_rec(layer_index(final, key)))
    processor.dbu = base.dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, base ^ final)")
    processor.execute("mask XOR")
    return difference.merged()


# Texts of one layer by string and position, as placed in the top cell
def text_keys(layout, top, key):
    texts = db.Texts(top.begin_shapes_rec(layer_index(layout, key)))
    return Counter((text.string, text.x, text.y) for text in texts.each())


def compare_layers(base, base_top, final, final_top, names, tile, threads):
    base_counts = flat_counts(base, base_top)
    final_counts = flat_counts(final, final_top)
    results = []
    for key in sorted(set(base_counts) | set(final_counts)):
        start = time.time()
        base_polygons, base_texts = base_counts.get(key, (0, 0))
        final_polygons, final_texts = final_counts.get(key, (0, 0))
        result = {"key": key, "base": base_polygons + base_texts, "final": final_polygons + final_texts,
                  "polygons": 0, "texts": 0, "area": 0.0, "where": []}
        if base_polygons or final_polygons:
            difference = polygon_xor(base, base_top, final, final_top, key, tile, threads)
            result["polygons"] = difference.count()
            result["area"] = difference.area() * base.dbu * base.dbu
            for polygon in difference.each():
                box = polygon.bbox().to_dtype(base.dbu)
                result["where"].append(f"({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f})")
                if len(result["where"]) == 3:
                    break
        if base_texts or final_texts:
            base_keys = text_keys(base, base_top, key)
            final_keys = text_keys(final, final_top, key)
            result["texts"] = sum(((base_keys - final_keys) + (final_keys - base_keys)).values())
        parts = []
        if base_polygons or final_polygons:
            part = f"{base_polygons} and {final_polygons} polygons, {result['polygons']} differing"
            if result["polygons"]:
                part += f" ({result['area']:.4f} um2, first at {' '.join(result['where'])})"
            parts.append(part)
        if base_texts or final_texts:
            parts.append(f"{base_texts} and {final_texts} texts, {result['texts']} differing")
        line = f"{layer_text(key, names)}: {'; '.join(parts) or 'no shapes'}"
        note(f"{line} ({time.time() - start:.1f} s)")
        results.append(result)
    return results


# Wiring cells hold only routing metal and cut shapes; their instances are vias
def wiring_cells(layout, names):
    routing = {key for key, name in names.items() if re.fullmatch(r"[MV]\d+", name)}
    cuts = {key for key in routing if names[key].startswith("V")}
    wiring = set()
    for cell in layout.each_cell():
        if cell.child_cells():
            continue
        used = set()
        for layer_index in layout.layer_indexes():
            if not cell.shapes(layer_index).is_empty():
                info = layout.get_info(layer_index)
                used.add((info.layer, info.datatype))
        if used and used <= routing and used & cuts:
            wiring.add(cell.name)
    return wiring


def placement(instance):
    text = str(instance.dcplx_trans)
    if instance.is_regular_array():
        text += f" array {instance.na} x {instance.nb} by {instance.da} {instance.db}"
    return text


def read_instances(top, wiring):
    named = {}
    unnamed = Counter()
    vias = 0
    for instance in top.each_inst():
        cell = instance.cell.name
        if cell in wiring:
            vias += 1
            continue
        where = placement(instance)
        name = instance.property(NAME_PROPERTY)
        if name is None or name in named:
            unnamed[(cell, where)] += 1
        else:
            named[name] = (cell, where)
    return named, unnamed, vias


def compare_instances(base_top, final_top, names):
    wiring = wiring_cells(base_top.layout(), names) | wiring_cells(final_top.layout(), names)
    base_named, base_unnamed, base_vias = read_instances(base_top, wiring)
    final_named, final_unnamed, final_vias = read_instances(final_top, wiring)
    note(f"instances of {base_top.name}: {len(base_named) + sum(base_unnamed.values())} and "
         f"{len(final_named) + sum(final_unnamed.values())} cell instances, compared by name, cell and placement; "
         f"{base_vias} and {final_vias} via instances of {len(wiring)} wiring cells are compared as layer geometry")
    removed = [f"{name} ({base_named[name][0]}) at {base_named[name][1]}"
               for name in sorted(set(base_named) - set(final_named))]
    added = [f"{name} ({final_named[name][0]}) at {final_named[name][1]}"
             for name in sorted(set(final_named) - set(base_named))]
    moved = []
    for name in sorted(set(base_named) & set(final_named)):
        (base_cell, base_where), (final_cell, final_where) = base_named[name], final_named[name]
        if base_cell != final_cell:
            moved.append(f"{name} changed from {base_cell} to {final_cell}")
        elif base_where != final_where:
            moved.append(f"{name} ({base_cell}) moved from {base_where} to {final_where}")
    # Count an unnamed instance once for every placement that the other file lacks
    for (cell, where), times in sorted((base_unnamed - final_unnamed).items()):
        removed += [f"unnamed {cell} at {where}"] * times
    for (cell, where), times in sorted((final_unnamed - base_unnamed).items()):
        added += [f"unnamed {cell} at {where}"] * times
    for label, entries in (("removed", removed), ("added", added), ("moved or changed", moved)):
        for entry in entries[:LISTED]:
            note(f"instance {label}: {entry}")
        if len(entries) > LISTED:
            note(f"instance {label}: {len(entries) - LISTED} more")
    return {"base": len(base_named) + sum(base_unnamed.values()),
            "final": len(final_named) + sum(final_unnamed.values()),
            "removed": len(removed), "added": len(added), "moved": len(moved)}


def allowed_keys(allow, groups):
    keys = set()
    for name in allow:
        if name not in groups:
            raise CompareError(f"no layer {name} in the layer map")
        keys |= groups[name]
    return keys


def write_report(path, args, names, groups, allow, changed, instances, verdict):
    allow_lines = [f"  {name}: {' '.join(f'{layer}/{datatype}' for layer, datatype in sorted(groups[name]))}"
                   for name in args.allow]
    lines = [f"Mask comparison of {args.top}", "",
             f"Base GDS: {args.base}", f"Final GDS: {args.final}",
             "Compared: the flattened, merged polygons of every layer by XOR, texts by string and position, "
             f"and the instances of {args.top} by name, cell and placement",
             "Allowed to change:" + (" none" if not args.allow else ""), *allow_lines, ""]
    if changed:
        lines.append(f"{'Layer':8} {'Name':24} {'Shapes base':>12} {'Shapes final':>12} "
                     f"{'XOR polygons':>12} {'Texts changed':>13}  Allowed")
        for result in changed:
            key = result["key"]
            lines.append(f"{key[0]:>3}/{key[1]:<4} {names.get(key, '(not in the layer map)'):24} "
                         f"{result['base']:12} {result['final']:12} {result['polygons']:12} {result['texts']:13}  "
                         f"{'yes' if key in allow else 'no'}")
    else:
        lines.append("No layer differs.")
    lines += ["", f"Instances: {instances['base']} in the base and {instances['final']} in the final, "
              f"{instances['added']} added, {instances['removed']} removed, {instances['moved']} moved or changed",
              f"Verdict: {verdict}"]
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")
    note(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer and instance by instance")
    parser.add_argument("--base", required=True, help="GDS of the released layout")
    parser.add_argument("--final", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--allow", nargs="*", default=[], help="layer names that may change")
    parser.add_argument("--report", help="report file with the changed layers")
    parser.add_argument("--tile", type=float, default=20.0, help="XOR tile size in um")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    try:
        names, groups = read_layer_map(args.tech)
        note(f"read {len(names)} layer names from {args.tech} and its layer properties")
        allow = allowed_keys(args.allow, groups)
        for name in args.allow:
            layers = " ".join(f"{layer}/{datatype}" for layer, datatype in sorted(groups[name]))
            note(f"allowed to change: {name} ({layers})")
        base, base_top = read_layout(args.base, args.top, "base")
        final, final_top = read_layout(args.final, args.top, "final")
        if abs(base.dbu - final.dbu) > 1e-12:
            raise CompareError(f"database units differ: {base.dbu} and {final.dbu} um")
        note(f"comparing the flattened, merged polygons of every layer by XOR in {args.tile:g} um tiles "
             f"on {args.threads} threads, and texts by string and position")
        results = compare_layers(base, base_top, final, final_top, names, args.tile, args.threads)
        instances = compare_instances(base_top, final_top, names)
    except CompareError as error:
        note(f"FAIL {error}")
        sys.exit(1)
    except RuntimeError as error:
        note(f"FAIL the comparison stopped: {error}")
        sys.exit(1)

    changed = [result for result in results if result["polygons"] or result["texts"]]
    outside = [result for result in changed if result["key"] not in allow]
    faults = []
    if outside:
        faults.append(f"{len(outside)} {'layer' if len(outside) == 1 else 'layers'} outside the allowed set "
                      f"{'differs' if len(outside) == 1 else 'differ'}: "
                      + ", ".join(layer_text(result["key"], names) for result in outside))
    differing = instances["added"] + instances["removed"] + instances["moved"]
    if differing:
        faults.append(f"{differing} {'instance differs' if differing == 1 else 'instances differ'}: "
                      f"{instances['added']} added, {instances['removed']} removed, "
                      f"{instances['moved']} moved or changed")
    listing = ", ".join(layer_text(result["key"], names) for result in changed) or "none"
    note(f"changed layers: {listing}")
    verdict = "FAIL" if faults else "PASS"
    if args.report:
        write_report(args.report, args, names, groups, allow, changed, instances, verdict)
    for fault in faults:
        note(f"FAIL {fault}")
    note(f"took {time.time() - start:.0f} s")
    if faults:
        note("FAIL")
        sys.exit(1)
    note(f"PASS, changed layers: {listing}")


if __name__ == "__main__":
    main()
