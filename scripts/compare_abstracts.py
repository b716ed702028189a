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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="abstract of the released grade")
    parser.add_argument("--grade", required=True, help="abstract of the speed grade")
    args = parser.parse_args()
    print(f"compare_abstracts: {args.grade} against {args.released}")
    released = read_lef(args.released)
    grade = read_lef(args.grade)
    faults = 0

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
