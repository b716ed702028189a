#!/usr/bin/env python3
"""Hand-off views against the specification and the routed design"""

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import tomllib

PARTS = ["abstract", "budgets", "agreement", "sdc", "sdc-read"]
MODES = ["func", "shift"]

# Port slew for the agreement, between the model's table points so that
# its interpolation is part of what is compared
COMPARE_SLEW_PS = 30

# Largest model error at a port, ps: interpolation on a coarse load axis
# (4.5), or on a check table plus a third of the longest input wire (4.4).
# The check derives both again and fails if they outgrow it.
AGREEMENT_PS = 5.0

# Share of an input wire's delay that a lumped stand-in can miss: Elmore's
# 0.5 RC against the 0.38 RC of a distributed line's 50% point
WIRE_SHARE = 1 / 3

failures = 0


def passed(message):
    print(f"views: PASS {message}", flush=True)


def failed(message):
    global failures
    failures += 1
    print(f"views: FAIL {message}", flush=True)


def note(message):
    print(f"views: {message}", flush=True)


def stop(message):
    failed(message)
    print(f"VIEW CHECK FAIL ({failures} failed)")
    sys.exit(1)


# Specification
def read_outline(path, section=None):
    text = open(path).read()
    if section:
        # A level with an outline of its own states it in its section
        start = re.search(r"^%s\n[-~^=]+\n" % re.escape(section), text, re.M)
        if not start:
            stop(f"no section {section} in {path}")
        text = text[start.end():]
    match = re.search(r"core was set to ([\d.]+) x ([\d.]+) um.*?inside a die of\s+([\d.]+) x ([\d.]+) um", text, re.S)
    if not match:
        stop(f"no core and die outline found in {path}")
    figures = match.groups()
    decimals = min(len(figure.split(".")[1]) if "." in figure else 0 for figure in figures)
    return [float(figure) for figure in figures], 0.5 * 10 ** -decimals


def read_interface(path):
    """Ports of the interface guide: {base name: (direction, bits, clock, edge)}."""
    text = open(path).read()
    section = re.search(r"^Ports\n-+\n(.*?)^\S[^\n]*\n-+\n", text, re.S | re.M)
    if not section:
        stop(f"no Ports section in {path}")
    ports = {}
    for row in re.split(r"^\s*\* - ", section.group(1), flags=re.M)[1:]:
        cells = [[]]
        for number, line in enumerate(row.splitlines()):
            cell = re.match(r"^\s+-(?:\s+(.*))?$", line)
            if number and cell:
                cells.append([cell.group(1) or ""])
            else:
                cells[-1].append(line.strip())
        cells = [" ".join(part for part in cell if part) for cell in cells]
        if cells[0] == "port":
            continue
        if len(cells) < 5 or not cells[2].isdigit():
            stop(f"cannot read the port row '{cells[0]}' in {path}")
        clock = re.findall(r"``(\w+)``", cells[3])
        for name in re.findall(r"``(\w+)``", cells[0]):
            ports[name] = (cells[1], int(cells[2]), clock[0] if clock else cells[3], cells[4])
    if not ports:
        stop(f"no ports in {path}")
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, width, clock, edge) in ports.items():
        for index in range(width):
            bits[f"{name}[{index}]" if width > 1 else name] = name
    return bits


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_derates(path):
    text = open(path).read()
    early = re.search(r"^set_timing_derate -early ([\d.]+)\s*$", text, re.M)
    late = re.search(r"^set_timing_derate -late ([\d.]+)\s*$", text, re.M)
    if not early or not late:
        stop(f"no global early and late derate in {path}")
    return float(early.group(1)), float(late.group(1))


def func_entries(entries):
    return [entry for entry in entries if "modes" not in entry or "func" in entry["modes"]]


def budgets(limits, ports):
    """Port groups with their clock and the specification's budget, ps."""
    entries = func_entries(limits.get("timing", {}).get("port", []))
    groups = {}
    for name, (direction, width, clock, edge) in ports.items():
        key = {"in": "input_ns", "out": "output_ns"}.get(direction)
        matching = [entry for entry in entries if key in entry and fnmatch.fnmatch(name, entry["name"])]
        if not matching or clock not in clock_names(limits):
            continue
        entry = matching[-1]
        label = f"{entry['name']}:{direction}"
        group = groups.setdefault(label, {"clock": clock, "direction": direction,
                                          "budget": [1000 * value for value in entry[key]], "ports": []})
        group["ports"].append(f"{name}[*]" if width > 1 else name)
    return groups


def clock_names(limits):
    return [entry["name"] for entry in func_entries(limits.get("timing", {}).get("clock", []))
            if entry["name"] != "*"]


def tcl_list(items):
    return "{" + " ".join("{%s}" % item for item in items) + "}"


# Sessions
def run_session(args, name, environment):
    facts_path = os.path.join(args.work, f"{name}.facts")
    log_path = os.path.join(args.work, f"{name}.log")
    if os.path.exists(facts_path):
        os.remove(facts_path)
    environment = dict(os.environ, VIEW_FACTS=facts_path, VIEW_SPEC=args.spec_tcl, VIEW_WORK=args.work, **environment)
    note(f"session {name}, log in {log_path}")
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(args.layout) + ["scripts/check_views.tcl"], env=environment,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(facts_path):
        lines = open(log_path).read().splitlines()
        failed(f"session {name} did not finish (exit {status}); the log ends: {' | '.join(lines[-3:])}")
        return None
    return [line.split() for line in open(facts_path) if line.strip()]


def box_distance(box, die):
    """Distance of a pin box from each edge of the die, um."""
    return {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}


# Checks
def check_abstract(args, facts, spec):
    (core_width, core_height, die_width, die_height), tolerance = spec["outline"]
    sizes = [fact for fact in facts if fact[0] == "size"]
    if not sizes:
        failed("the abstract gives no size")
        return None
    width, height, kind = float(sizes[0][1]), float(sizes[0][2]), sizes[0][3]
    if abs(width - die_width) <= tolerance and abs(height - die_height) <= tolerance:
        passed(f"outline: SIZE {width:g} x {height:g} um is the specification's die of {die_width} x {die_height} um"
               f" (to {tolerance:g} um)")
    else:
        failed(f"outline: SIZE {width:g} x {height:g} um, the specification's die is {die_width} x {die_height} um")
    if kind != "BLOCK":
        failed(f"the abstract is of class {kind}, not BLOCK")

    # Pins in each orientation of the test die
    die = [float(value) for value in next(fact for fact in facts if fact[0] == "die")[1:5]]
    mirror = {"west": "east", "east": "west", "south": "south", "north": "north"}
    layers = {"west": spec["layer_h"], "east": spec["layer_h"], "south": spec["layer_v"], "north": spec["layer_v"]}
    lef_pins = {}
    for orient in ("R0", "MY"):
        placed = [float(value) for value in next(fact for fact in facts if fact[:2] == ["placed", orient])[2:6]]
        if max(abs(a - b) for a, b in zip(placed, die)) > tolerance:
            failed(f"{orient}: the block covers {placed[2] - placed[0]:g} x {placed[3] - placed[1]:g} um"
                   f" of the {die[2] - die[0]:g} x {die[3] - die[1]:g} um test die")
        pins = [fact for fact in facts if fact[:2] == ["pin", orient]]
        counts = {edge: 0 for edge in ("west", "east", "south", "north")}
        bad = []
        for _, _, name, layer, *box in pins:
            box = [float(value) for value in box]
            if orient == "R0":
                lef_pins[name] = (layer, box)
            base = spec["bits"].get(name)
            if base is None:
                bad.append(f"pin {name} is not a port of the interface guide")
                continue
            expected = spec["ports"][base][3]
            expected = mirror[expected] if orient == "MY" else expected
            distances = box_distance(box, die)
            edge = min(distances, key=distances.get)
            if distances[edge] > tolerance:
                bad.append(f"pin {name} is not on the die edge, {distances[expected]:.3f} um inside the {expected} edge")
                continue
            counts[edge] += 1
            if edge != expected:
                bad.append(f"pin {name} is on the {edge} edge, not the {expected} edge")
            elif layer != layers[edge]:
                bad.append(f"pin {name} is on {layer}, not {layers[edge]}")
        for message in bad[:20]:
            failed(f"{orient}: {message}")
        if len(bad) > 20:
            failed(f"{orient}: {len(bad) - 20} more pins as above")
        if not bad:
            passed(f"{orient}: {len(pins)} pins on their edges and layers, {counts['west']} west, {counts['east']} east,"
                   f" {counts['south']} south, {counts['north']} north")

    # Band order, band 0 northmost
    spans = {}
    for name, (layer, box) in lef_pins.items():
        band = re.match(r"band(\d+)_", name)
        if band:
            span = spans.setdefault(int(band.group(1)), [box[1], box[3]])
            span[0], span[1] = min(span[0], box[1]), max(span[1], box[3])
    order = sorted(spans)
    misplaced = [(upper, lower) for upper, lower in zip(order, order[1:]) if spans[upper][0] <= spans[lower][1]]
    for upper, lower in misplaced:
        failed(f"band {upper} pins are not all north of band {lower}")
    if spans and not misplaced:
        passed("band pins in band order, band 0 northmost: " +
               ", ".join(f"band {band} {spans[band][0]:.2f} to {spans[band][1]:.2f} um" for band in order))

    # Obstructions and supply pins
    obstructed = {fact[1] for fact in facts if fact[0] == "obstruction" and
                  float(fact[2]) <= tolerance and float(fact[3]) <= tolerance and
                  float(fact[4]) >= width - tolerance and float(fact[5]) >= height - tolerance}
    wanted = [f"M{level}" for level in range(1, int(spec["top_layer"][1:]) + 1)]
    missing = [layer for layer in wanted if layer not in obstructed]
    if missing:
        failed(f"no obstruction covers the block on {', '.join(missing)}")
    else:
        passed(f"{wanted[0]} to {wanted[-1]} obstructed over the whole block")
    above = sorted(layer for layer in obstructed if re.match(r"M\d+$", layer) and layer not in wanted)
    if above:
        note(f"also obstructed over the whole block: {', '.join(above)}")
    supplies = {}
    for _, name, kind, layer, *box in (fact for fact in facts if fact[0] == "supply"):
        supplies.setdefault((name, kind), []).append((layer, [float(value) for value in box]))
    kinds = {kind for name, kind in supplies}
    if kinds != {"POWER", "GROUND"}:
        failed(f"supply pins of kinds {sorted(kinds)}, not one POWER and one GROUND")
    for (name, kind), shapes in sorted(supplies.items()):
        off = sorted({layer for layer, box in shapes if layer != spec["top_supply_layer"]})
        if off:
            failed(f"supply pin {name} has shapes on {', '.join(off)}, not {spec['top_supply_layer']} alone")
        else:
            passed(f"supply pin {name} ({kind}): {len(shapes)} straps on {spec['top_supply_layer']}")
    return {"size": (width, height), "pins": lef_pins, "supplies": supplies}


def check_budgets(facts, spec):
    for _, kind, name in (fact for fact in facts if fact[0] == "missing"):
        failed(f"the test die has no ports for the {kind} {name}, which stays untimed")
    for _, corner, clock, slew_min, slew_max, early, late in (fact for fact in facts if fact[0] == "tree"):
        note(f"{corner} {clock}: clock tree path {float(early):.1f} to {float(late):.1f} ps at"
             f" {float(slew_min):.1f} to {float(slew_max):.1f} ps of clock slew")
    judged = {"max": ["SS"], "min": ["SS", "FF"]}
    for _, corner, kind, label, slack, start, end in (fact for fact in facts if fact[0] == "budget"):
        name, direction = label.split(":")
        budget = spec["budgets"][label]["budget"][1 if kind == "max" else 0]
        what = (f"{corner} {'setup' if kind == 'max' else 'hold'}, {name} {direction}puts at"
                f" {'input' if direction == 'in' else 'output'} delay {budget:g} ps")
        if slack == "none":
            failed(f"{what}: no path timed")
        elif corner not in judged[kind]:
            note(f"{what}: slack {float(slack):+.1f} ps ({start} to {end}), not judged at {corner}")
        elif float(slack) >= 0:
            passed(f"{what}: slack {float(slack):+.1f} ps ({start} to {end})")
        else:
            failed(f"{what}: slack {float(slack):+.1f} ps ({start} to {end})")


def check_agreement(model, routed, corner):
    model_slacks = {fact[2]: (float(fact[3]), float(fact[4])) for fact in model if fact[0] == "slack"}
    routed_slacks = {fact[2]: (float(fact[3]), float(fact[4])) for fact in routed if fact[0] == "slack"}
    if set(model_slacks) != set(routed_slacks) or not model_slacks:
        failed(f"{corner}: the model times {len(model_slacks)} ports and the routed database {len(routed_slacks)}")
        return
    for index, kind in enumerate(("setup", "hold")):
        differences = []
        for port in sorted(model_slacks):
            model_slack, routed_slack = model_slacks[port][index], routed_slacks[port][index]
            if abs(model_slack) > 1e6 or abs(routed_slack) > 1e6:
                failed(f"{corner} {kind}: {port} is not timed in the {'model' if abs(model_slack) > 1e6 else 'routed database'}")
                continue
            differences.append((model_slack - routed_slack, port))
        beyond = [(difference, port) for difference, port in differences if abs(difference) > AGREEMENT_PS]
        for difference, port in beyond[:20]:
            failed(f"{corner} {kind}: the model's slack at {port} is {difference:+.2f} ps from the routed database's")
        if beyond:
            failed(f"{corner} {kind}: {len(beyond)} of {len(differences)} ports beyond {AGREEMENT_PS:g} ps")
        if differences and not beyond:
            difference, port = max(differences, key=lambda item: abs(item[0]))
            passed(f"{corner} {kind}: {len(differences)} ports within {AGREEMENT_PS:g} ps of the routed database,"
                   f" largest {difference:+.2f} ps at {port}")


def interpolation_bounds(path, slew, load):
    """Worst linear-interpolation error of the model's tables at the given
    slew and external load, from their second differences: (checks, delays)."""
    text = open(path).read()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\) \{(.*?)\}", text, re.S):
        templates[match.group(1)] = {int(axis): [float(value) for value in values.split(",")]
                                     for axis, values in re.findall(r'index_(\d)\("([^"]+)"\)', match.group(2))}

    def segment(index, x):
        for i in range(len(index) - 1):
            if index[i] <= x <= index[i + 1]:
                return i
        return 0 if x < index[0] else len(index) - 2

    def curvature(index, values, i):
        found = [0.0]
        for j in (i, i + 1):
            if 1 <= j < len(index) - 1:
                left = (values[j] - values[j - 1]) / (index[j] - index[j - 1])
                right = (values[j + 1] - values[j]) / (index[j + 1] - index[j])
                found.append(abs(right - left) / ((index[j + 1] - index[j - 1]) / 2))
        return max(found)

    bounds = {"check": 0.0, "delay": 0.0}
    for pin in re.finditer(r'pin\("([^"]+)"\) \{\s*direction : (\w+);\s*capacitance : ([\d.]+);(.*?)\n    \}', text, re.S):
        name, direction, capacitance, body = pin.groups()
        for table in re.finditer(r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\) \{\s*values\((.*?)\);",
                                 body, re.S):
            kind, template, values = table.groups()
            axes = templates.get(template, {})
            if 1 not in axes or 2 not in axes:
                continue
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', values)]
            second = slew if kind.endswith("constraint") else load + float(capacitance)
            i, j = segment(axes[1], slew), segment(axes[2], second)
            step_1, step_2 = axes[1][i + 1] - axes[1][i], axes[2][j + 1] - axes[2][j]
            along_1 = max(curvature(axes[1], [row[column] for row in rows], i) for column in (j, j + 1))
            along_2 = max(curvature(axes[2], rows[row], j) for row in (i, i + 1))
            error = (step_1 ** 2 * along_1 + step_2 ** 2 * along_2) / 8
            key = "check" if kind.endswith("constraint") else "delay"
            bounds[key] = max(bounds[key], error)
    return bounds["check"], bounds["delay"]


def check_tolerance(path, routed, corner, load):
    """The agreement's tolerance against the model's own error bound; without
    the routed database, against its interpolation alone."""
    checks, delays = interpolation_bounds(path, COMPARE_SLEW_PS, load)
    what = f"{corner}: interpolation {checks:.2f} ps on the checks and {delays:.2f} ps on the delays"
    derived = max(checks, delays)
    if routed is not None:
        wires = [(float(fact[2]), fact[1]) for fact in routed if fact[0] == "wire"]
        if not wires:
            failed(f"{corner}: no input wire measured in the routed database")
            return
        longest, port = max(wires)
        derived = max(checks + WIRE_SHARE * longest, delays)
        what += f", a third of the longest input wire ({longest:.1f} ps at {port}) {WIRE_SHARE * longest:.2f} ps"
    what += f", so the model may err by {derived:.2f} ps"
    if derived <= AGREEMENT_PS:
        passed(f"{what}, within the {AGREEMENT_PS:g} ps tolerance")
    else:
        failed(f"{what}, beyond the {AGREEMENT_PS:g} ps tolerance")


def check_routed_geometry(abstract, routed, spec):
    (core_width, core_height, die_width, die_height), tolerance = spec["outline"]
    die = [float(value) for value in next(fact for fact in routed if fact[0] == "die")[1:5]]
    core = [float(value) for value in next(fact for fact in routed if fact[0] == "core")[1:5]]
    width, height = abstract["size"]
    if abs(die[2] - die[0] - width) < 0.001 and abs(die[3] - die[1] - height) < 0.001:
        passed(f"the routed die is the abstract's {width:g} x {height:g} um")
    else:
        failed(f"the routed die is {die[2] - die[0]:g} x {die[3] - die[1]:g} um, the abstract {width:g} x {height:g} um")
    core_size = (core[2] - core[0], core[3] - core[1])
    if abs(core_size[0] - core_width) <= tolerance and abs(core_size[1] - core_height) <= tolerance:
        passed(f"the routed core is the specification's {core_width} x {core_height} um")
    else:
        failed(f"the routed core is {core_size[0]:g} x {core_size[1]:g} um, the specification's {core_width} x {core_height} um")

    # Pin for pin, the abstract against the routed ports
    ports = {fact[1]: fact for fact in routed if fact[0] == "port"}
    moved = []
    for name, (layer, box) in abstract["pins"].items():
        fact = ports.get(name)
        if fact is None:
            moved.append(f"{name} is not a port of the routed database")
            continue
        boxes = [[float(value) for value in fact[4 + 4 * i:8 + 4 * i]] for i in range((len(fact) - 4) // 4)]
        merged = [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]
        if fact[3] != layer or max(abs(a - b) for a, b in zip(merged, box)) > 0.001:
            moved.append(f"{name} is {layer} {box} in the abstract and {fact[3]} {merged} in the routed database")
    for message in moved[:20]:
        failed(message)
    if not moved:
        passed(f"{len(abstract['pins'])} abstract pins match the routed ports in layer and place")
    for (name, kind), shapes in abstract["supplies"].items():
        fact = ports.get(name)
        routed_shapes = (len(fact) - 4) // 4 if fact else 0
        if fact is None or fact[3] != spec["top_supply_layer"] or routed_shapes != len(shapes):
            failed(f"supply pin {name}: {len(shapes)} shapes in the abstract, {routed_shapes} on {fact[3] if fact else 'none'}"
                   " in the routed database")
        else:
            passed(f"supply pin {name}: the abstract's {len(shapes)} straps are the routed database's")


def check_port_lists(spec, abstract, libraries, routed):
    wanted = set(spec["bits"])
    lists = {"the abstract": set(abstract["pins"])}
    for corner, path in libraries:
        text = open(path).read()
        lists[f"the {corner} Liberty"] = set(re.findall(r'^\s*pin\("?([^")]+)"?\)', text, re.M))
    if routed:
        lists["the routed database"] = {fact[1] for fact in routed if fact[0] == "port" and fact[2] == "SIGNAL"}
    for source, names in lists.items():
        if names == wanted:
            passed(f"{source} has the interface guide's {len(wanted)} ports")
        else:
            missing, extra = sorted(wanted - names), sorted(names - wanted)
            failed(f"{source} lacks {len(missing)} ports ({' '.join(missing[:5])}) and has {len(extra)} others"
                   f" ({' '.join(extra[:5])})")


def check_sdc_text(path):
    text = open(path).read()
    problems = []
    for number, line in enumerate(text.splitlines(), 1):
        if re.match(r"\s*source\b", line):
            problems.append(f"line {number} sources another file")
        call = re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", line)
        if call:
            problems.append(f"line {number} calls {call.group(1)}")
        path_match = re.search(r"(?:^|[\s{\"'\[])((?:/|\.{1,2}/|~/)[\w./-]+)", line)
        if path_match:
            problems.append(f"line {number} holds the machine path {path_match.group(1)}")
        library = re.search(r"set_driving_cell.*-library\s+(\S+)", line)
        if library:
            problems.append(f"line {number} names the library {library.group(1)}, which one corner has")
    if not re.search(r"^\s*create_clock\b", text, re.M):
        problems.append("no create_clock")
    for problem in problems[:10]:
        failed(f"{os.path.basename(path)}: {problem}")
    if len(problems) > 10:
        failed(f"{os.path.basename(path)}: {len(problems) - 10} more lines as above")
    if not problems:
        passed(f"{os.path.basename(path)}: no source, machine path, arrival call or corner library")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", help="folder of the hand-off views")
    parser.add_argument("--name", help="name of the view files, default the design's")
    parser.add_argument("--lef")
    parser.add_argument("--liberty", nargs="*", default=None, help="CORNER=FILE, default every DESIGN_CORNER.lib")
    parser.add_argument("--sdc", nargs="*", default=None, help="MODE=FILE, default DESIGN.MODE.sdc of the views")
    parser.add_argument("--routed", help="folder of the final database, its SPEF and constraints")
    parser.add_argument("--parts", nargs="+", default=PARTS, help="some of " + ", ".join(PARTS))
    parser.add_argument("--work", default="build/check/views")
    parser.add_argument("--plan", default="doc/plan.rst")
    parser.add_argument("--plan-section", help="section of the plan that states the level's outline")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--limits", default="signoff/coosa_brc.limits.toml")
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--shared-sdc", default="constraints/shared.sdc")
    parser.add_argument("--layout", default=os.environ.get("LAYOUT", ""))
    args = parser.parse_args()

    parts = args.parts
    unknown = [part for part in parts if part not in PARTS]
    if unknown:
        stop(f"unknown parts {unknown}")
    if not args.layout.strip() and set(parts) - {"sdc"}:
        stop("no layout command (LAYOUT) to run the sessions")
    for name in ("PLATFORM_DIR", "MACROS"):
        if not os.environ.get(name) and set(parts) - {"sdc"}:
            stop(f"{name} not set; the flow settings export it under make")
    os.makedirs(args.work, exist_ok=True)
    args.work = os.path.abspath(args.work)
    settings = read_settings(args.settings)
    design = os.environ.get("DESIGN", settings.get("DESIGN", "coosa_brc"))
    name = args.name or design

    # Gather the views
    views = args.views or ""
    lef = args.lef or os.path.join(views, f"{name}.lef")
    if args.liberty is None:
        libraries = [(corner, os.path.join(views, f"{name}_{corner}.lib")) for corner in ("SS", "FF", "TT")
                     if os.path.isfile(os.path.join(views, f"{name}_{corner}.lib")) or corner != "TT"]
    else:
        libraries = [tuple(item.split("=", 1)) for item in args.liberty]
    constraints = ([(mode, os.path.join(views, f"{name}.{mode}.sdc")) for mode in MODES] if args.sdc is None
                   else [tuple(item.split("=", 1)) for item in args.sdc])
    needed = []
    if set(parts) & {"abstract", "budgets", "agreement"}:
        needed.append(lef)
    if set(parts) & {"budgets", "agreement"}:
        needed += [path for corner, path in libraries]
    if set(parts) & {"sdc", "sdc-read"}:
        needed += [path for mode, path in constraints]
    if "sdc-read" in parts:
        needed += [os.path.join(views, f"{name}.v"), os.path.join(views, f"{name}.spef")]
    if "agreement" in parts:
        if not args.routed:
            stop("the agreement needs the routed database (--routed)")
        needed += [os.path.join(args.routed, f"{design}.{suffix}") for suffix in ("odb", "spef", "func.sdc")]
    for path in needed:
        if not os.path.isfile(path):
            stop(f"no view {path}")
    if "budgets" not in parts and "agreement" not in parts:
        libraries = []

    # Read the specification
    spec = {"outline": read_outline(args.plan, args.plan_section), "ports": read_interface(args.interface),
            "layer_h": settings["PIN_LAYER_H"], "layer_v": settings["PIN_LAYER_V"]}
    spec["bits"] = port_bits(spec["ports"])
    limits = tomllib.load(open(args.limits, "rb"))
    spec["top_layer"] = limits["routing"]["top_layer"]
    spec["top_supply_layer"] = limits["routing"]["top_supply_layer"]
    spec["budgets"] = budgets(limits, spec["ports"])
    clocks = {entry["name"]: entry for entry in func_entries(limits["timing"]["clock"]) if entry["name"] != "*"}
    common = next(entry for entry in limits["timing"]["port"] if entry["name"] == "*")
    derate_early, derate_late = read_derates(args.shared_sdc)
    (core_width, core_height, die_width, die_height), tolerance = spec["outline"]
    note(f"specification: core {core_width} x {core_height} um, die {die_width} x {die_height} um,"
         f" {len(spec['bits'])} ports, pins on {spec['layer_h']} west and east and {spec['layer_v']} south,"
         f" signals to {spec['top_layer']}, supply pins on {spec['top_supply_layer']}")
    budgeted = {port.split("[")[0] for group in spec["budgets"].values() for port in group["ports"]}
    note("no functional budget, so neither held to one nor compared: " +
         ", ".join(f"{name} ({clock})" for name, (direction, width, clock, edge) in spec["ports"].items()
                   if name not in budgeted and name not in clocks))

    # Hand the figures to the sessions
    args.spec_tcl = os.path.join(args.work, "spec.tcl")
    port_clocks = []
    for clock in clocks:
        inputs = [f"{name}[*]" if width > 1 else name for name, (direction, width, port_clock, edge)
                  in spec["ports"].items() if port_clock == clock and direction == "in"]
        outputs = [f"{name}[*]" if width > 1 else name for name, (direction, width, port_clock, edge)
                   in spec["ports"].items() if port_clock == clock and direction == "out"]
        port_clocks += [clock, tcl_list(inputs), tcl_list(outputs)]
    with open(args.spec_tcl, "w") as out:
        out.write(f"set design {design}\n")
        out.write(f"set spec_die_width {die_width}\nset spec_die_height {die_height}\n")
        timed = libraries if "budgets" in parts else []
        out.write("set liberty_files {%s}\n" % " ".join(f"{{{corner} {os.path.abspath(path)}}}" for corner, path in timed))
        out.write("set clocks {%s}\n" % " ".join(
            f"{name} {1000 * entry['period_ns']:g} {1000 * entry['uncertainty_ns'][1]:g} {1000 * entry['uncertainty_ns'][0]:g}"
            for name, entry in clocks.items()))
        out.write("set budgets {\n")
        for label, group in spec["budgets"].items():
            out.write(f"  {{{label}}} {group['clock']} {'input' if group['direction'] == 'in' else 'output'}"
                      f" {group['budget'][0]:g} {group['budget'][1]:g} {tcl_list(group['ports'])}\n")
        out.write("}\n")
        out.write(f"set port_driver {common['driver']}\nset port_load {common['load_ff']}\n")
        out.write(f"set derate_early {derate_early}\nset derate_late {derate_late}\n")
        out.write(f"set compare_slew {COMPARE_SLEW_PS}\n")
        out.write("set port_clocks {%s}\n" % " ".join(port_clocks))

    # Abstract in the test die, with the models for the budgets
    abstract = None
    if set(parts) & {"abstract", "budgets", "agreement"}:
        environment = {"VIEW_SESSION": "abstract", "VIEW_LEF": os.path.abspath(lef), "DESIGN": design}
        facts = run_session(args, "abstract", environment)
        if facts is not None:
            abstract = check_abstract(args, facts, spec)
            if "budgets" in parts:
                check_budgets(facts, spec)
                if "agreement" not in parts:
                    for corner, path in libraries:
                        check_tolerance(path, None, corner, float(common["load_ff"]))

    # Models against the routed database, corner by corner
    routed_ss = None
    if "agreement" in parts and abstract is not None:
        note(f"agreement: ports at {COMPARE_SLEW_PS} ps of slew and zero external delay, each on its own clock;"
             f" tolerance {AGREEMENT_PS:g} ps")
        filtered = os.path.join(args.work, "func_without_port_delays.sdc")
        with open(filtered, "w") as out:
            for line in open(os.path.join(args.routed, f"{design}.func.sdc")):
                if not re.match(r"\s*(set_input_delay|set_output_delay|set_driving_cell)\b", line) \
                        and not re.match(r"\s*set_case_analysis .*\bscan_en\b", line):
                    out.write(line)
        for corner, path in libraries:
            model = run_session(args, f"model_{corner}", {"VIEW_SESSION": "model", "VIEW_CORNER": corner,
                                                          "VIEW_LEF": os.path.abspath(lef),
                                                          "VIEW_LIBERTY": os.path.abspath(path), "DESIGN": design})
            routed = run_session(args, f"routed_{corner}", {
                "VIEW_SESSION": "routed", "VIEW_CORNER": corner, "DESIGN": design,
                "VIEW_DATABASE": os.path.abspath(os.path.join(args.routed, f"{design}.odb")),
                "VIEW_SPEF": os.path.abspath(os.path.join(args.routed, f"{design}.spef")), "VIEW_SDC": filtered})
            if routed is not None:
                for fact in routed:
                    if fact[0] == "message":
                        failed(f"routed {corner}: {' '.join(fact[1:])}")
                routed_ss = routed_ss or routed
            if model is not None and routed is not None:
                check_tolerance(path, routed, corner, float(common["load_ff"]))
                check_agreement(model, routed, corner)
        if routed_ss is not None:
            check_routed_geometry(abstract, routed_ss, spec)
        check_port_lists(spec, abstract, libraries, routed_ss)

    # Constraints views
    if "sdc" in parts:
        for mode, path in constraints:
            check_sdc_text(path)
    if "sdc-read" in parts:
        for mode, path in constraints:
            for corner in ("SS", "FF"):
                facts = run_session(args, f"sdc_{mode}_{corner}", {
                    "VIEW_SESSION": "constraints", "VIEW_CORNER": corner, "DESIGN": design,
                    "VIEW_NETLIST": os.path.abspath(os.path.join(views, f"{name}.v")),
                    "VIEW_SPEF": os.path.abspath(os.path.join(views, f"{name}.spef")),
                    "VIEW_SDC": os.path.abspath(path)})
                if facts is None:
                    continue
                messages = [" ".join(fact[1:]) for fact in facts if fact[0] == "message"]
                worst = next((fact for fact in facts if fact[0] == "worst"), None)
                for message in messages[:10]:
                    failed(f"{mode} {corner}: {message}")
                if worst is None:
                    failed(f"{mode} {corner}: no slack reported")
                elif not messages:
                    passed(f"{os.path.basename(path)} reads alone at {corner} with the netlist and parasitics,"
                           f" worst setup {float(worst[1]):+.1f} ps, hold {float(worst[2]):+.1f} ps")

    left_out = [part for part in PARTS if part not in parts]
    if left_out:
        note(f"parts left out: {', '.join(left_out)}")
    if failures:
        print(f"VIEW CHECK FAIL ({failures} failed)")
        sys.exit(1)
    print("VIEW CHECK PASS" if not left_out else "VIEW CHECK PARTIAL (no failure in the parts run)")


if __name__ == "__main__":
    main()
