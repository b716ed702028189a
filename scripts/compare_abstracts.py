#!/usr/bin/env python3
"""Abstract of a speed grade against the released abstract"""

import argparse
import re
import sys


def read_lef(path):
    """Macro name, size, pins {name: (direction, use, shapes)} and obstructions {layer: shapes}."""
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"compare_abstracts: FAIL no MACRO in {path}")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise SystemExit(f"compare_abstracts: FAIL no SIZE in {path}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin.group(2))
        use = re.search(r"USE\s+(\S+)\s*;", pin.group(2))
        pins[pin.group(1)] = (direction.group(1) if direction else "", use.group(1) if use else "",
                              shapes(pin.group(2)))
    obstructions = {}
    blocks = re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    for block in blocks:
        for layer, shape in shapes(block):
            obstructions.setdefault(layer, set()).add(shape)
    return name, (float(size.group(1)), float(size.group(2))), pins, obstructions


def shapes(text):
    """Set of (layer, rectangle) in a PORT or OBS block, in nm."""
    found = set()
    layer = None
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif words and words[0] == "RECT":
            numbers = [word for word in words[1:] if word != ";"]
            if len(numbers) != 4:
                raise SystemExit(f"compare_abstracts: FAIL cannot read '{line.strip()}'")
            found.add((layer, tuple(round(float(number) * 1000) for number in numbers)))
    return frozenset(found)


def edge_of(shape_set, size):
    """Edge that a pin's shapes touch, and its place along that edge, in nm."""
    width, height = round(size[0] * 1000), round(size[1] * 1000)
    edges = set()
    places = []
    for layer, (x1, y1, x2, y2) in shape_set:
        if x1 <= 0:
            edges.add("west")
            places.append(-(y1 + y2))
        elif x2 >= width:
            edges.add("east")
            places.append(-(y1 + y2))
        elif y1 <= 0:
            edges.add("south")
            places.append(x1 + x2)
        elif y2 >= height:
            edges.add("north")
            places.append(x1 + x2)
    return "/".join(sorted(edges)) or "inside", min(places) if places else 0


def compare_outline(released, derived):
    """A derivative with its own outline: size and pin positions may differ;
    pin names, directions, uses, layers, shape sizes, edges and order along
    each edge, and the layers that the obstructions cover, may not."""
    faults = 0
    print(f"compare_abstracts: size {derived[1][0]} x {derived[1][1]} um, released {released[1][0]} x {released[1][1]} um (differs by design)")
    names = sorted(set(released[2]) | set(derived[2]))
    moved = 0
    order = {"released": {}, "derived": {}}
    for name in names:
        if name not in derived[2]:
            print(f"compare_abstracts: FAIL pin {name} is missing")
            faults += 1
            continue
        if name not in released[2]:
            print(f"compare_abstracts: FAIL pin {name} is new")
            faults += 1
            continue
        old, new = released[2][name], derived[2][name]
        for part, a, b in (("direction", old[0], new[0]), ("use", old[1], new[1])):
            if a != b:
                print(f"compare_abstracts: FAIL pin {name} differs in {part}: {b}, released {a}")
                faults += 1
        old_form = sorted((layer, x2 - x1, y2 - y1) for layer, (x1, y1, x2, y2) in old[2])
        new_form = sorted((layer, x2 - x1, y2 - y1) for layer, (x1, y1, x2, y2) in new[2])
        if new[1] in ("POWER", "GROUND") and old[1] == new[1]:
            # A supply pin is the grid's top straps, whose count and length
            # follow the core; only their layers must agree
            old_layers = sorted({form[0] for form in old_form})
            new_layers = sorted({form[0] for form in new_form})
            if old_layers != new_layers:
                print(f"compare_abstracts: FAIL supply pin {name} is on {', '.join(new_layers)}, released {', '.join(old_layers)}")
                faults += 1
            else:
                lengths = lambda form: sorted({max(width, height) / 1000 for _, width, height in form})
                print(f"compare_abstracts: supply pin {name} on {', '.join(new_layers)}: {len(new_form)} straps of "
                      f"{', '.join(f'{length:g}' for length in lengths(new_form))} um, released {len(old_form)} of "
                      f"{', '.join(f'{length:g}' for length in lengths(old_form))} um (differs by design)")
            moved += 1
            continue
        if old_form != new_form:
            print(f"compare_abstracts: FAIL pin {name} differs in layers or shape sizes: {new_form}, released {old_form}")
            faults += 1
        old_edge, old_place = edge_of(old[2], released[1])
        new_edge, new_place = edge_of(new[2], derived[1])
        if old_edge != new_edge:
            print(f"compare_abstracts: FAIL pin {name} is on the {new_edge} edge, released {old_edge}")
            faults += 1
        order["released"].setdefault(old_edge, []).append((old_place, name))
        order["derived"].setdefault(new_edge, []).append((new_place, name))
        if old[2] != new[2]:
            moved += 1
    for edge in sorted(set(order["released"]) | set(order["derived"])):
        old_order = [name for place, name in sorted(order["released"].get(edge, []))]
        new_order = [name for place, name in sorted(order["derived"].get(edge, []))]
        if old_order != new_order:
            pairs = list(zip(old_order, new_order))
            first = next((i for i, (a, b) in enumerate(pairs) if a != b), len(pairs))
            print(f"compare_abstracts: FAIL pin order on the {edge} edge differs from place {first}")
            faults += 1
        else:
            print(f"compare_abstracts: {edge} edge: {len(new_order)} pins in the released order")
    print(f"compare_abstracts: {len(derived[2])} pins, {len(released[2])} released; {moved} at new positions (differs by design)")

    # Obstructions: the same layers, each covered in the same way, with the
    # whole die standing for itself at either size
    def normal(obstructions, size):
        whole = (0, 0, round(size[0] * 1000), round(size[1] * 1000))
        return {layer: frozenset("die" if rect == whole else rect for rect in shapes_on)
                for layer, shapes_on in obstructions.items()}

    old_obstructions = normal(released[3], released[1])
    new_obstructions = normal(derived[3], derived[1])
    differences = 0
    for layer in sorted(set(old_obstructions) | set(new_obstructions)):
        if old_obstructions.get(layer) != new_obstructions.get(layer):
            print(f"compare_abstracts: FAIL obstructions on {layer} differ beyond the outline")
            differences += 1
    faults += differences
    print(f"compare_abstracts: obstructions on {len(new_obstructions)} layers, {differences} differ beyond the outline")
    if faults:
        print(f"compare_abstracts: FAIL, {faults} differences")
        return 1
    print("compare_abstracts: PASS, only the size, the pin positions and the supply straps differ")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="abstract of the released grade")
    parser.add_argument("--grade", required=True, help="abstract of the speed grade or derivative")
    parser.add_argument("--outline", action="store_true", help="the derivative has an outline of its own")
    args = parser.parse_args()
    print(f"compare_abstracts: {args.grade} against {args.released}")
    released = read_lef(args.released)
    grade = read_lef(args.grade)
    faults = 0
    if args.outline:
        if released[0] != grade[0]:
            print(f"compare_abstracts: FAIL macro {grade[0]}, released {released[0]}")
            return 1
        return compare_outline(released, grade)

    # Macro name and size must be equal
    if released[0] != grade[0]:
        print(f"compare_abstracts: FAIL macro {grade[0]}, released {released[0]}")
        faults += 1
    if released[1] != grade[1]:
        print(f"compare_abstracts: FAIL size {grade[1][0]} x {grade[1][1]} um, released {released[1][0]} x {released[1][1]} um")
        faults += 1
    else:
        print(f"compare_abstracts: size {grade[1][0]} x {grade[1][1]} um, equal")

    # Every pin with the same direction, use and shapes
    for name in sorted(set(released[2]) | set(grade[2])):
        if name not in grade[2]:
            print(f"compare_abstracts: FAIL pin {name} is missing")
            faults += 1
        elif name not in released[2]:
            print(f"compare_abstracts: FAIL pin {name} is new")
            faults += 1
        elif released[2][name] != grade[2][name]:
            old, new = released[2][name], grade[2][name]
            what = [part for part, a, b in zip(("direction", "use", "shapes"), old, new) if a != b]
            print(f"compare_abstracts: FAIL pin {name} differs in {', '.join(what)}")
            faults += 1
    print(f"compare_abstracts: {len(grade[2])} pins, {len(released[2])} released")

    # Obstructions: each layer's shapes, equal or listed
    differences = 0
    for layer in sorted(set(released[3]) | set(grade[3])):
        old, new = released[3].get(layer, set()), grade[3].get(layer, set())
        if old != new:
            print(f"compare_abstracts: FAIL obstructions on {layer}: {len(new - old)} shapes added, {len(old - new)} removed")
            differences += 1
    faults += differences
    print(f"compare_abstracts: obstructions on {len(grade[3])} layers, {differences} differ")

    if faults:
        print(f"compare_abstracts: FAIL, {faults} differences")
        return 1
    print("compare_abstracts: PASS, the abstracts are equal in size, pins and obstructions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
