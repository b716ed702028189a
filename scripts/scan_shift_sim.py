#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist"""

import argparse
import os
import re
import shlex
import subprocess
import sys

KIT_GROUPS = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
THRESHOLDS = ["R", "L", "SL"]
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def fail(message):
    print(f"scan shift: {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


class Netlist:
    """Cells, pins and nets of one flat module."""

    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.alias = {}
        self.enable = None
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:]
        for statement in self.statements(body):
            self.read(statement)

    @staticmethod
    def statements(body):
        # Split on semicolons outside escaped names, which end at white space
        start = 0
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                while index < len(body) and not body[index].isspace():
                    index += 1
                continue
            if char == ";":
                yield body[start:index].strip()
                start = index + 1
            index += 1

    def read(self, statement):
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout", "endmodule"):
            return
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            self.alias[net_name(left)] = net_name(right)
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            return
        cell, instance, connections = match.groups()
        instance = net_name(instance)
        self.cells[instance] = cell
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            net = net.strip()
            if not net or net.startswith("{"):
                continue
            pins[pin] = net_name(net)
        self.pins[instance] = pins
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                self.drivers[net] = (instance, pin)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def enable_tree(self, port):
        """Every net of the scan enable's buffer tree, with 1 where it is inverted."""
        if self.enable is not None:
            return self.enable
        loads = {}
        for instance, pins in self.pins.items():
            if pins.get("A") and self.cells[instance].startswith(("BUF", "HB", "INV", "CKINV")) and pins.get("Y"):
                loads.setdefault(self.resolve(pins["A"]), []).append(instance)
        self.enable = {self.resolve(port): 0}
        nets = [self.resolve(port)]
        while nets:
            net = nets.pop()
            for instance in loads.get(net, []):
                output = self.resolve(self.pins[instance]["Y"])
                if output not in self.enable:
                    self.enable[output] = self.enable[net] ^ ("INV" in self.cells[instance])
                    nets.append(output)
        return self.enable


def enable_gate(netlist, instance, port="scan_en"):
    """The chain's input of a NAND2 that passes it while scan_en is high, or why there is none."""
    tree = netlist.enable_tree(port)
    inputs = {pin: netlist.resolve(netlist.pins[instance][pin]) for pin in ("A", "B") if netlist.pins[instance].get(pin)}
    if len(inputs) != 2:
        return None, "has an open input"
    enables = [pin for pin, net in inputs.items() if tree.get(net) == 0]
    inverted = [pin for pin, net in inputs.items() if tree.get(net) == 1]
    if len(enables) == 1 and not inverted:
        return inputs["B" if enables[0] == "A" else "A"], None
    if inverted:
        return None, f"takes {port} inverted on {inverted[0]} ({inputs[inverted[0]]})"
    if enables:
        return None, f"takes {port} on both inputs"
    return None, f"has no input on the {port} tree (A {inputs['A']}, B {inputs['B']})"


def trace_chain(netlist, chain):
    """Walk back from scan_out to scan_in: flops, polarity, lockup latches, the scan_en gate."""
    net = netlist.resolve(f"scan_out[{chain}]")
    target = f"scan_in[{chain}]"
    flops = []
    parity = 0
    lockups = 0
    gate = None
    seen = set()
    while net != target:
        if net in seen:
            return None, f"loop at net {net}"
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, f"net {net} has no driver" + (f" after flop {flops[-1]}" if flops else "")
        instance, pin = driver
        cell = netlist.cells[instance]
        if cell.startswith("SDFH") and pin == "QN":
            flops.append(instance)
            parity ^= 1
            net = netlist.pins[instance].get("SI")
        elif cell.startswith("DLL") and pin == "Q":
            lockups += 1
            net = netlist.pins[instance].get("D")
        elif cell.startswith(("BUF", "HB")):
            net = netlist.pins[instance].get("A")
        elif cell.startswith("INV"):
            parity ^= 1
            net = netlist.pins[instance].get("A")
        elif cell.startswith("NAND2") and not flops:
            # Follow a scan_out gate, which passes the chain while scan_en is high
            data, problem = enable_gate(netlist, instance)
            if problem:
                return None, f"net {net} comes from {cell} {instance}, which {problem}"
            parity ^= 1
            gate = instance
            net = data
        else:
            return None, f"net {net} comes from {cell} {instance}, not from a scan flop" + \
                (f" (loaded by flop {flops[-1]})" if flops else "")
        if net is None:
            return None, f"{instance} has an open scan input"
        net = netlist.resolve(net)
    flops.reverse()
    return {"flops": flops, "parity": parity, "lockups": lockups, "gate": gate}, None


def kit_models(platform, work):
    """The kit's cell models at every threshold, renamed from the RVT ones at run time."""
    folder = os.path.join(platform, "verilog", "stdcell")
    models = []
    for group in KIT_GROUPS:
        paths = [os.path.join(folder, name) for name in os.listdir(folder)
                 if name.startswith(f"asap7sc7p5t_{group}_RVT_TT")]
        if len(paths) != 1:
            raise FileNotFoundError(f"no single RVT model of the {group} cells in {folder}")
        source = open(paths[0]).read()
        for vt in THRESHOLDS:
            path = os.path.join(work, f"cells_{group}_{vt}.v")
            with open(path, "w") as out:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", source))
            models.append(path)
    models.append(os.path.join(folder, "empty.v"))
    return models


def fill_models(missing, work):
    """Empty modules for fill and tap cells, which have no pins in the netlist and no function."""
    physical = [cell for cell in missing if re.match(r"(FILLER|TAPCELL|DECAP)", cell)]
    if not physical:
        return None, []
    path = os.path.join(work, "physical_cells.v")
    with open(path, "w") as out:
        for cell in physical:
            out.write(f"module {cell}();\nendmodule\n")
    return path, physical


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/scan_stitch/coosa_brc.v")
    parser.add_argument("--work", default="build/check/scan_shift")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE", ""),
                        help="simulator command; the file list and top follow it")
    parser.add_argument("--spare-prefix", default="",
                        help="name prefix of the spare flops, which stand on no chain")
    args = parser.parse_args()

    if not args.simulator.strip():
        fail("no simulator command (set SIMULATE)")
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    os.makedirs(args.work, exist_ok=True)

    # Trace every chain in the netlist
    print(f"scan shift: reading {args.netlist}")
    netlist = Netlist(args.netlist)
    scan_flops = {name for name, cell in netlist.cells.items() if cell.startswith("SDFH")}
    spares = {name for name in scan_flops if args.spare_prefix and name.startswith(args.spare_prefix)}
    scan_flops -= spares
    print(f"scan shift: {len(netlist.cells)} cells, {len(scan_flops)} scan flops, {len(spares)} spare flops left out")
    chains = []
    chained = set()
    broken = 0
    for chain in range(args.chains):
        found, problem = trace_chain(netlist, chain)
        chains.append(found)
        if found is None:
            broken += 1
            print(f"scan shift: chain {chain:2d} broken: {problem}")
            continue
        chained.update(found["flops"])
        print(f"scan shift: chain {chain:2d} traced, {len(found['flops'])} flops, "
              f"{found['lockups']} lockup latches, {'inverted' if found['parity'] else 'true'}, "
              f"head {found['flops'][0]}" + (f", scan_en gate {found['gate']}" if found["gate"] else ""))
    unchained = scan_flops - chained
    if broken == 0 and unchained:
        print(f"scan shift: {len(unchained)} scan flops on no chain, for example {sorted(unchained)[0]}")

    # Check that every cell has a model
    try:
        models = kit_models(args.platform, args.work)
    except OSError as error:
        fail(str(error))
    models += \
        sorted(os.path.join("model", "macros", name) for name in os.listdir(os.path.join("model", "macros")))
    defined = set()
    for path in models:
        defined.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    missing = sorted(set(netlist.cells.values()) - defined)

    path, physical = fill_models(missing, args.work)
    if path:
        models.append(path)
        print(f"scan shift: {len(physical)} fill and tap cell types modelled as empty modules")
        missing = [cell for cell in missing if cell not in physical]
    if missing:
        fail(f"no model for {', '.join(missing)}")

    # Run the bench on the netlist
    lengths = [len(found["flops"]) for found in chains if found]
    cycles = max(lengths + [len(scan_flops) // args.chains]) * 5 // 4 + 128
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as out:
        for path in models + [args.netlist, os.path.join("tb", "scan", "scan_shift_tb.sv")]:
            out.write(os.path.abspath(path) + "\n")
    plusargs = [f"+cycles={cycles}", f"+seed={args.seed}"]
    for chain, found in enumerate(chains):
        if found:
            plusargs += [f"+length{chain}={len(found['flops'])}", f"+parity{chain}={found['parity']}"]
    command = shlex.split(args.simulator) + ["-f", file_list, "--top", "scan_shift_tb"] + plusargs
    log_path = os.path.join(args.work, "scan_shift.log")
    print(f"scan shift: simulating {cycles} shift cycles, log in {log_path}")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    results = [line.rstrip() for line in open(log_path) if line.startswith(("scan shift: chain", "SCAN SHIFT"))]
    for line in results:
        print(line)

    # Judge
    passed_chains = sum(1 for line in results if line.startswith("scan shift: chain") and line.endswith("PASS"))
    verdict = status == 0 and any(line.startswith("SCAN SHIFT PASS") for line in results) and \
        passed_chains == args.chains and broken == 0 and not unchained
    if status != 0 and not any(line.startswith("SCAN SHIFT") for line in results):
        print(f"scan shift: simulator exit {status}; the log's last lines:")
        for line in open(log_path).read().splitlines()[-10:]:
            print("  " + line)
    print(f"scan shift: {passed_chains} of {args.chains} chains shift, {len(chained)} of {len(scan_flops)} flops chained")
    print("SCAN SHIFT PASS" if verdict else "SCAN SHIFT FAIL")
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
