#!/usr/bin/env python3
"""Functional ECO netlist difference

Compares the synthesized netlists of the released and the changed RTL, finds
the register, memory and clock-gate inputs and the output ports whose logic
cone changed, and writes the edits that give the routed netlist the changed
cones: cells to add, pins to reconnect and cells left without a load.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

BOUNDARY = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake|TAPCELL)")
ECO_PREFIX = "eco_"
ASSIGN = "assign"

# A cell's function, without its drive strength and threshold voltage
FUNCTION = re.compile(r"(x\d*(p\d+)?f?)?_ASAP7_75t_(R|L|SL)$")

# Buffers pass their input on: a buffered net stands for the net it buffers,
# so the layout's own buffering serves the new cells
TRANSPARENT = {"BUF", "HB1", "HB2", "HB3", "HB4", ASSIGN}


def fail(message):
    print(f"eco diff: FAIL {message}")
    sys.exit(1)


# Read pin directions of every cell from the LEF files
def read_directions(lef_files):
    directions = {ASSIGN: {"A": "input", "Y": "output"}}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


# Read a flat gate-level netlist: ports, and instances with their connections
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    token = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout", "wire"):
            match = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(" + token + r")\s*$", statement)
            if not match:
                fail(f"{path}: can't read '{statement[:80]}'")
            kind, bus, high, low, name = match.groups()
            name = name.lstrip("\\")
            if kind == "wire":
                continue
            if bus:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
            continue
        if words[0] == "assign":
            # a port joined to a net, kept as a buffer without a cell
            match = re.match(r"^assign\s+(" + token + r"(?:\s*\[\d+\])?)\s*=\s*(" + token + r"(?:\s*\[\d+\])?)$",
                             statement)
            if not match:
                fail(f"{path}: can't read '{statement[:80]}'")
            target, source = (part.lstrip("\\").replace(" ", "") for part in match.groups())
            instances[f"assign {target}"] = (ASSIGN, {"A": source, "Y": target})
            continue
        match = re.match(r"^(" + token + r")\s+(" + token + r")\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            fail(f"{path}: can't read '{statement[:80]}'")
        master, name, pins = match.groups()
        connections = {}
        net_pattern = token + r"(?:\s*\[\d+\])?"
        pin_pattern = r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + net_pattern + r")?\s*\)"
        for pin_match in re.finditer(pin_pattern, pins):
            pin, net = pin_match.groups()
            if net is None:
                continue
            if net.startswith("{"):
                # a bus pin, most significant bit first
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    if not re.fullmatch(net_pattern, bit):
                        fail(f"{path}: can't read bit '{bit}' of {name}/{pin}")
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit.lstrip("\\").replace(" ", "")
                continue
            connections[pin] = net.strip().lstrip("\\").replace(" ", "")
        leftover = re.sub(pin_pattern, "", pins).replace(",", "").strip()
        if leftover:
            fail(f"{path}: can't read the connections of {name}: '{leftover[:80]}'")
        instances[name.lstrip("\\")] = (master, connections)
    return ports, instances


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(set)
        for name, kind in self.ports.items():
            if kind == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].add(("port", name))
        for name, (master, connections) in self.instances.items():
            if master not in directions:
                fail(f"{path}: no LEF for cell {master}")
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{path}: cell {master} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].add((name, pin))
        self.directions = directions

    def boundary(self, name):
        return bool(BOUNDARY.match(self.instances[name][0]))

    def inputs(self, name):
        master, connections = self.instances[name]
        return sorted((pin, net) for pin, net in connections.items()
                      if self.directions[master][pin] != "output")


# Give every net a number that two nets share only if their logic is the same
# gate for gate, back to ports and register outputs
class Signatures:
    def __init__(self):
        self.table = {}

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.table)
        return self.table[key]

    def of_netlist(self, netlist):
        result = {}
        for start in list(netlist.driver) + list(netlist.loads):
            if start in result:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in result:
                    continue
                driver = netlist.driver.get(net)
                if driver is None:
                    result[net] = self.intern(("undriven", net))
                    continue
                name, pin = driver
                if name == "port":
                    result[net] = self.intern(("port", pin))
                    continue
                if netlist.boundary(name):
                    result[net] = self.intern(("boundary", name, pin))
                    continue
                inputs = netlist.inputs(name)
                if not expanded:
                    stack.append((net, True))
                    for _, input_net in inputs:
                        if input_net not in result:
                            stack.append((input_net, False))
                    continue
                function = FUNCTION.sub("", netlist.instances[name][0])
                if function in TRANSPARENT:
                    result[net] = result[inputs[0][1]]
                    continue
                result[net] = self.intern(("gate", function, pin, tuple((p, result[n]) for p, n in inputs)))
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--points", required=True,
                        help="register inputs that the equivalence check found changed, one 'instance pin' a line")
    parser.add_argument("--edits", required=True, help="edit list for the layout")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    print("eco diff: reading the netlists")
    released = Netlist(args.released, directions)
    changed = Netlist(args.changed, directions)
    layout = Netlist(args.layout, directions)
    print(f"eco diff: released {len(released.instances)} cells, changed {len(changed.instances)}, "
          f"layout {len(layout.instances)}")

    # Registers, memories and clock gates must be the same set
    def boundary_names(netlist):
        return {name for name in netlist.instances if netlist.boundary(name) and
                not netlist.instances[name][0].startswith("TAPCELL")}
    added_boundary = boundary_names(changed) - boundary_names(released)
    removed_boundary = boundary_names(released) - boundary_names(changed)
    if added_boundary or removed_boundary:
        fail(f"registers differ: added {sorted(added_boundary)[:10]}, removed {sorted(removed_boundary)[:10]}")
    missing = boundary_names(changed) - set(layout.instances)
    if missing:
        fail(f"registers missing from the layout: {sorted(missing)[:10]}")
    if released.ports != changed.ports:
        fail("the ports differ")

    signatures = Signatures()
    released_sig = signatures.of_netlist(released)
    changed_sig = signatures.of_netlist(changed)

    # Endpoints whose logic changed. Synthesis restructures far more than the
    # change, so only the points that the equivalence check found different
    # are taken; each must also differ gate for gate.
    structural = set()
    for name in sorted(boundary_names(changed)):
        for pin, net in changed.inputs(name):
            old_net = released.instances[name][1].get(pin)
            if old_net is None or released_sig[old_net] != changed_sig[net]:
                structural.add((name, pin))
    endpoints = []
    with open(args.points) as points:
        for line in points:
            if not line.strip() or line.startswith("#"):
                continue
            name, pin = line.split()
            if name not in changed.instances or pin not in changed.instances[name][1]:
                fail(f"changed point {name}/{pin} is not in the changed netlist")
            if (name, pin) not in structural:
                fail(f"changed point {name}/{pin} has the same gates in both netlists")
            endpoints.append((name, pin, changed.instances[name][1][pin]))
    if not endpoints:
        fail("no changed point given")
    print(f"eco diff: {len(endpoints)} endpoints changed, of {len(structural)} that synthesis restructured")

    # A released net stands for its logic in the layout when the layout still
    # has it, driven by the same cell and pin
    reusable = {}
    for net, number in released_sig.items():
        driver = released.driver.get(net)
        if driver is None or net not in layout.driver:
            continue
        if layout.driver[net] != driver:
            continue
        reusable.setdefault(number, net)

    def boundary_net(name, pin):
        for layout_pin, layout_net in layout.instances[name][1].items():
            if layout_pin == pin:
                return layout_net
        fail(f"layout register {name} has no net on {pin}")

    # Copy each changed cone down to the nets that the layout already has
    added = {}
    net_map = {}

    def layout_net_for(net):
        if net in net_map:
            return net_map[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in net_map:
                continue
            number = changed_sig[current]
            driver = changed.driver.get(current)
            if driver is None:
                fail(f"changed netlist: net {current} has no driver")
            name, pin = driver
            if name == "port":
                net_map[current] = pin
                continue
            if changed.boundary(name):
                net_map[current] = boundary_net(name, pin)
                continue
            if number in reusable:
                net_map[current] = reusable[number]
                continue
            inputs = changed.inputs(name)
            if FUNCTION.sub("", changed.instances[name][0]) in TRANSPARENT:
                # the new cells take the buffered net itself
                if inputs[0][1] not in net_map:
                    stack.append((current, False))
                    stack.append((inputs[0][1], False))
                    continue
                net_map[current] = net_map[inputs[0][1]]
                continue
            if not expanded:
                stack.append((current, True))
                for _, input_net in inputs:
                    if input_net not in net_map:
                        stack.append((input_net, False))
                continue
            cell = ECO_PREFIX + name.strip("_").replace("$", "_")
            master, connections = changed.instances[name]
            if cell not in added:
                added[cell] = {"master": master, "pins": {}}
                for cell_pin, cell_net in connections.items():
                    if directions[master][cell_pin] == "output":
                        added[cell]["pins"][cell_pin] = ECO_PREFIX + "net_" + cell_net.strip("_").replace("$", "_")
            for cell_pin, cell_net in inputs:
                added[cell]["pins"][cell_pin] = net_map[cell_net]
            net_map[current] = added[cell]["pins"][pin]
        return net_map[net]

    reconnect = []
    for name, pin, net in endpoints:
        new_net = layout_net_for(net)
        old_net = layout.instances[name][1].get(pin)
        if old_net != new_net:
            reconnect.append((name, pin, old_net, new_net))

    # Cells of the layout left without a load once the endpoints move
    loads = {net: set(pins) for net, pins in layout.loads.items()}
    for cell, item in added.items():
        for pin, net in item["pins"].items():
            if directions[item["master"]][pin] != "output":
                loads.setdefault(net, set()).add((cell, pin))
    for name, pin, old_net, new_net in reconnect:
        loads[old_net].discard((name, pin))
    removed = set()
    queue = [old_net for _, _, old_net, _ in reconnect]
    while queue:
        net = queue.pop()
        if loads.get(net):
            continue
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] in removed:
            continue
        name = driver[0]
        if layout.boundary(name):
            continue
        master, connections = layout.instances[name]
        outputs = [n for p, n in connections.items() if directions[master][p] == "output"]
        if any(loads.get(n) for n in outputs):
            continue
        removed.add(name)
        for pin, input_net in layout.inputs(name):
            loads[input_net].discard((name, pin))
            queue.append(input_net)

    with open(args.edits, "w") as out:
        out.write("# Edits for the functional ECO, written by scripts/eco_netlist_diff.py\n")
        for cell in sorted(added):
            item = added[cell]
            pins = " ".join(f"{pin} {net}" for pin, net in sorted(item["pins"].items()))
            out.write(f"add {cell} {item['master']} {pins}\n")
        for name, pin, old_net, new_net in reconnect:
            out.write(f"connect {{{name}}} {pin} {new_net}\n")
        for name in sorted(removed):
            out.write(f"remove {{{name}}}\n")

    summary = {
        "endpoints_changed": [f"{name}/{pin}" for name, pin, _ in endpoints],
        "cells_added": len(added),
        "pins_reconnected": len(reconnect),
        "cells_removed": sorted(removed),
        "added_by_master": {},
    }
    for item in added.values():
        summary["added_by_master"][item["master"]] = summary["added_by_master"].get(item["master"], 0) + 1
    with open(args.report, "w") as out:
        json.dump(summary, out, indent=2)
    print(f"eco diff: {len(added)} cells to add, {len(reconnect)} pins to reconnect, {len(removed)} cells left "
          f"without a load")
    for name, pin, _ in endpoints:
        print(f"eco diff: changed {name}/{pin}")


if __name__ == "__main__":
    main()
