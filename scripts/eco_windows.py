#!/usr/bin/env python3
"""DRC windows that an ECO touched

Compares the start and final DEF of an ECO and lists the windows of the DRC
sampler's grid that hold a cell placed anew (fill too) or a wire segment or
via that the final routing has and the start's lacks.
"""

import argparse
import re
import sys


def fail(message):
    print(f"eco windows: FAIL {message}")
    sys.exit(1)


# Read the placed components and each net's routing text from a DEF
def read_def(path):
    units = None
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components[words[1]] = (words[2], int(match.group(2)), int(match.group(3)), match.group(4))
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1]
                    nets[current] = []
                elif current is not None:
                    nets[current].append(line.strip())
    if units is None:
        fail(f"{path}: no UNITS line")
    if not components or not nets:
        fail(f"{path}: no components or nets read")
    return units, components, nets


# Points of every wire segment and via of a net's routing, in microns
def wire_points(lines, units):
    points = []
    for line in lines:
        last = None
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", line):
            if last is not None:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
            elif x == "*" or y == "*":
                continue
            else:
                x, y = int(x), int(y)
            if last is not None:
                # walk a straight segment in steps of a micron, so every window it crosses counts
                steps = max(abs(x - last[0]), abs(y - last[1])) // units + 1
                for step in range(steps + 1):
                    points.append(((last[0] + (x - last[0]) * step / steps) / units,
                                   (last[1] + (y - last[1]) * step / steps) / units))
            points.append((x / units, y / units))
            last = (x, y)
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--window", type=float, default=10.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    columns = int(-(-args.die[0] // args.window))
    lines = int(-(-args.die[1] // args.window))
    pitch_x, pitch_y = args.die[0] / columns, args.die[1] / lines

    def window(x, y):
        return (min(max(int(x // pitch_x), 0), columns - 1), min(max(int(y // pitch_y), 0), lines - 1))

    units, start_cells, start_nets = read_def(args.start)
    final_units, final_cells, final_nets = read_def(args.final)
    if units != final_units:
        fail("the two DEFs have different units")

    # Cells placed anew, fill included, since fill in a freed site changes the
    # base layers there
    windows = {}
    cells = 0
    for name, place in final_cells.items():
        if start_cells.get(name) != place:
            cells += 1
            windows.setdefault(window(place[1] / units, place[2] / units), set()).add("cell")

    # Wire segments and vias that the final routing has and the start's lacks
    nets = 0
    for name, new in final_nets.items():
        old = set(start_nets.get(name, []))
        added = [line.replace("+ ROUTED", "NEW") for line in new
                 if ("ROUTED" in line or line.startswith("NEW")) and line not in old]
        if not added:
            continue
        nets += 1
        for x, y in wire_points(added, units):
            windows.setdefault(window(x, y), set()).add("wire")
    if cells == 0 and nets == 0:
        fail("the two DEFs have the same cells and wires")

    with open(args.out, "w") as out:
        out.write(f"# windows (column, line) of a {columns} x {lines} grid that the ECO touched, "
                  "written by scripts/eco_windows.py\n")
        for key in sorted(windows):
            out.write(f"{key[0]},{key[1]} {' '.join(sorted(windows[key]))}\n")
    print(f"eco windows: {cells} cells placed anew and new wires of {nets} nets touch {len(windows)} "
          f"of {columns * lines} windows")


if __name__ == "__main__":
    main()
