#!/usr/bin/env python3
# Coosa-BRC spare-cell check

import argparse
import os
import re
import sys

from spare_map import (CHAIN_MASTERS, GATE_MASTERS, InputError, Plan, chain_uses, core_box, default_lefs, find_spares,
                       read_chains, read_def, read_lef, read_settings, read_uses)

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
BUFFERS = re.compile(r"^(BUF|INV|HB|CKINV)")
INVERTERS = re.compile(r"^(INV|CKINV)")


class Check:
    def __init__(self, design, lef, plan, uses, chains=()):
        self.design = design
        self.lef = lef
        self.plan = plan
        self.uses = uses
        self.chains = chains
        self.chain_uses = chain_uses(chains)
        self.used = set(uses) | set(self.chain_uses)
        self.faults = 0
        self.group_start = 0

    def fail(self, message):
        print("check_spares: FAIL " + message)
        self.faults += 1

    def note(self, message):
        print("check_spares: " + message)

    def begin(self):
        self.group_start = self.faults

    def verdict(self, group):
        found = self.faults - self.group_start
        self.note("%s %s" % (group, "PASS" if not found else "FAIL, %d fault%s" % (found, "" if found == 1 else "s")))

    def master(self, name):
        return self.lef.get(self.design.components[name]["master"])

    def pins(self, name, direction):
        """Signal pins of a cell in one direction, from its LEF."""
        master = self.master(name)
        if master is None:
            return []
        return [pin for pin, info in sorted(master["pins"].items())
                if info["direction"] == direction and info["use"] in ("SIGNAL", "CLOCK")]

    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.design.ports.get(pin, {})
            return "OUTPUT" if port.get("direction") == "INPUT" else "INPUT"
        master = self.lef.get(self.design.components.get(inst, {}).get("master"))
        if master is None or pin not in master["pins"]:
            return None
        return master["pins"][pin]["direction"]

    def net_of(self, inst, pin):
        nets = self.design.pin_nets.get((inst, pin), [])
        return nets[0] if len(nets) == 1 else None

    # Check the cluster count and each cluster's mix
    def check_clusters(self):
        plan = self.plan
        self.clusters, misnamed = find_spares(self.design, plan)
        for name in misnamed:
            self.fail("%s breaks the naming %sCC_NN or %sCC_tieN" % (name, plan.prefix, plan.prefix))
        cells = sum(len(cluster["cells"]) for cluster in self.clusters.values())
        self.note("%d clusters of %d cells and %d ties planned (%d columns, %d rows), %d clusters and %d spares found"
                  % (plan.clusters, len(plan.cells), plan.ties, plan.columns, plan.rows, len(self.clusters), cells))
        if not self.clusters:
            self.fail("no cells named %s* in the DEF" % plan.prefix)
        for index in range(plan.clusters):
            if index not in self.clusters:
                self.fail("cluster %02d is missing" % index)
        for index in sorted(self.clusters):
            cluster = self.clusters[index]
            if index >= plan.clusters:
                self.fail("cluster %02d is beyond the plan's %d clusters" % (index, plan.clusters))
                continue
            if len(cluster["ties"]) != plan.ties:
                self.fail("cluster %02d has %d tie cell%s, not %d"
                          % (index, len(cluster["ties"]), "" if len(cluster["ties"]) == 1 else "s", plan.ties))
            for tie in cluster["ties"]:
                if self.design.components[tie]["master"] != plan.tie:
                    self.fail("%s is %s, not %s" % (tie, self.design.components[tie]["master"], plan.tie))
            for number, master in enumerate(plan.cells):
                name = cluster["cells"].get(number)
                if name is None:
                    self.fail("cluster %02d lacks %s%02d_%02d (%s)" % (index, plan.prefix, index, number, master))
                elif self.design.components[name]["master"] != master:
                    self.fail("%s is %s, not %s as the plan has it" % (name, self.design.components[name]["master"], master))
            for number in sorted(cluster["cells"]):
                if number >= len(plan.cells):
                    self.fail("%s is beyond the plan's %d cells" % (cluster["cells"][number], len(plan.cells)))
        self.spares = [name for cluster in self.clusters.values() for _, name in sorted(cluster["cells"].items())]
        self.ties = [tie for cluster in self.clusters.values() for tie in cluster["ties"]]
        for name in self.spares + self.ties:
            if self.master(name) is None:
                self.fail("%s has master %s, which the LEFs lack" % (name, self.design.components[name]["master"]))

    # Check that every pin of a spare or tie is on one net and known to its LEF
    def check_pins_known(self):
        names = set(self.spares + self.ties)
        for (inst, pin), nets in sorted(self.design.pin_nets.items()):
            if inst not in names:
                continue
            if self.direction(inst, pin) is None and self.master(inst) is not None:
                self.fail("net %s names pin %s of %s, which %s lacks" % (nets[0], pin, inst, self.design.components[inst]["master"]))
            if len(nets) > 1:
                self.fail("%s %s is on %d nets: %s" % (inst, pin, len(nets), ", ".join(nets)))

    # Check the tie nets and the spare inputs on them
    def check_ties(self):
        for index, cluster in sorted(self.clusters.items()):
            members = set(cluster["cells"].values())
            tie_nets = set()
            for tie in cluster["ties"]:
                if self.master(tie) is None:
                    continue
                outputs = self.pins(tie, "OUTPUT")
                nets = [self.net_of(tie, pin) for pin in outputs]
                if len(nets) != 1 or nets[0] is None:
                    self.fail("%s drives no net of its own" % tie)
                    continue
                tie_nets.add(nets[0])
                for inst, pin in self.design.nets[nets[0]]["pins"]:
                    if inst == tie and pin in outputs:
                        continue
                    if self.direction(inst, pin) == "OUTPUT":
                        self.fail("tie net %s is driven by %s %s as well as by %s" % (nets[0], inst, pin, tie))
                    elif inst not in members:
                        self.fail("tie net %s reaches %s %s, which is no input of cluster %02d's spares"
                                  % (nets[0], inst, pin, index))
            for name in sorted(members - self.used):
                for pin in self.pins(name, "INPUT"):
                    nets = self.design.pin_nets.get((name, pin), [])
                    if not nets:
                        self.fail("%s %s is on no net, not on a tie net of cluster %02d" % (name, pin, index))
                    for net in nets:
                        if net not in tie_nets:
                            self.fail("%s %s is on net %s, not on a tie net of cluster %02d" % (name, pin, net, index))

    # Check that the outputs of the free spares are open
    def check_outputs(self):
        for name in self.spares:
            if name in self.used:
                continue
            for pin in self.pins(name, "OUTPUT"):
                for net in self.design.pin_nets.get((name, pin), []):
                    others = [term for term in self.design.nets[net]["pins"] if term != (name, pin)]
                    if others:
                        self.fail("%s %s is not open: net %s has %d other pins, such as %s %s"
                                  % (name, pin, net, len(others), others[0][0], others[0][1]))

    def driver(self, net):
        for inst, pin in self.design.nets[net]["pins"]:
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None, None

    def source(self, net):
        """The cell or port behind a net, through buffers and inverters."""
        for _ in range(32):
            inst, pin = self.driver(net)
            if inst is None or inst == "PIN":
                return inst, pin
            if BUFFERS.match(self.design.components[inst]["master"]) and self.net_of(inst, "A"):
                net = self.net_of(inst, "A")
                continue
            return inst, pin
        return None, None

    def scan_loads(self, net, spares):
        """Scan pins and scan outputs that a net reaches, through buffers and inverters."""
        found, nets, visited = [], [net], set()
        while nets:
            net = nets.pop()
            if net in visited:
                continue
            visited.add(net)
            for inst, pin in self.design.nets[net]["pins"]:
                if inst == "PIN":
                    if pin.startswith("scan_"):
                        found.append("port " + pin)
                    continue
                if inst in spares:
                    continue
                master = self.design.components[inst]["master"]
                if (pin in ("SI", "SE") and master.startswith("SDF")) or (pin == "D" and master.startswith("DLL")):
                    found.append("%s %s" % (inst, pin))
                elif pin == "A" and BUFFERS.match(master) and self.net_of(inst, "Y"):
                    nets.append(self.net_of(inst, "Y"))
        return found

    # Keep the free spares off the scan chains
    def check_scan(self):
        spares = set(self.spares)
        for name in self.spares:
            if name in self.used:
                continue
            for pin in ("D", "SI", "SE"):
                if pin not in self.pins(name, "INPUT"):
                    continue
                net = self.net_of(name, pin)
                if net is None:
                    continue
                inst, output = self.source(net)
                if inst == "PIN":
                    self.fail("%s %s comes from port %s" % (name, pin, output))
                elif inst is not None and SEQUENTIAL.match(self.design.components[inst]["master"]) and inst not in spares:
                    self.fail("%s %s comes from flop %s %s, on a scan chain" % (name, pin, inst, output))
            for pin in self.pins(name, "OUTPUT"):
                net = self.net_of(name, pin)
                if net is None:
                    continue
                loads = self.scan_loads(net, spares)
                if loads:
                    self.fail("%s %s feeds the scan chain at %s" % (name, pin, loads[0]))

    def enable_tree(self, port, chains=True):
        """Nets of the scan enable's buffer tree, with 1 where it is inverted, also behind the delay chains if asked."""
        start = self.design.ports.get(port, {}).get("net")
        return self.tree_below(start, chains) if start else {}

    def tree_below(self, start, chains=True):
        """Nets below one net through buffers and inverters, with 1 where they invert it."""
        spares = set(self.spares) - (set(self.chain_uses) if chains else set())
        tree = {start: 0}
        nets = [start]
        while nets:
            net = nets.pop()
            for inst, pin in self.design.nets[net]["pins"]:
                if inst == "PIN" or inst in spares or pin != "A":
                    continue
                master = self.design.components[inst]["master"]
                output = self.net_of(inst, "Y")
                if BUFFERS.match(master) and output and output not in tree:
                    tree[output] = tree[net] ^ bool(INVERTERS.match(master))
                    nets.append(output)
        return tree

    def enable_pins(self, net):
        """SE pins of the scan flops on a net."""
        spares = set(self.spares)
        return [(inst, pin) for inst, pin in self.design.nets[net]["pins"]
                if pin == "SE" and inst not in spares and self.design.components.get(inst, {}).get("master", "").startswith("SDF")]

    def chain_tail(self, chain):
        """The last flop of a chain, followed from its scan_in port along scan inputs and lockup latches."""
        spares = set(self.spares)
        net = self.design.ports.get("scan_in[%d]" % chain, {}).get("net")
        if net is None:
            return None, "there is no port scan_in[%d]" % chain
        tail, seen = None, set()
        while True:
            start, loads, nets = net, [], [net]
            while nets:
                net = nets.pop()
                if net in seen:
                    return None, "the chain comes back to net %s" % net
                seen.add(net)
                for inst, pin in self.design.nets[net]["pins"]:
                    if inst == "PIN" or inst in spares:
                        continue
                    master = self.design.components[inst]["master"]
                    if (pin == "SI" and master.startswith("SDF")) or (pin == "D" and master.startswith("DLL")):
                        loads.append((inst, "QN" if master.startswith("SDF") else "Q"))
                    elif pin == "A" and BUFFERS.match(master) and self.net_of(inst, "Y"):
                        nets.append(self.net_of(inst, "Y"))
            if not loads:
                return (tail, None) if tail else (None, "scan_in[%d] reaches no scan input" % chain)
            if len(loads) > 1:
                return None, "net %s reaches %d scan inputs, such as %s and %s" % (start, len(loads), loads[0][0], loads[1][0])
            inst, output = loads[0]
            if output == "QN":
                tail = inst
            net = self.net_of(inst, output)
            if net is None:
                return None, "%s %s is on no net" % (inst, output)

    def port_source(self, port):
        """The driver of the net behind a port's buffers, and the buffers passed."""
        net = self.design.ports.get(port, {}).get("net")
        buffers = []
        while net is not None:
            inst, pin = self.driver(net)
            if inst is None or inst == "PIN" or not re.match(r"^(BUF|HB)", self.design.components[inst]["master"]):
                return inst, pin, net, buffers
            buffers.append(inst)
            net = self.net_of(inst, "A")
        return None, None, None, buffers

    # Check each used spare against its role in the map
    def check_gates(self, enable_port):
        gates = {}
        for name, use in self.uses.items():
            gates.setdefault(use["bit"], {})[use["role"]] = name
        spares = set(self.spares)
        tree = self.enable_tree(enable_port)
        if gates and not tree:
            self.fail("there is no port %s for the scan_out gates" % enable_port)
        self.note("%d spares used by %d scan_out gates, %d free"
                  % (len(self.uses), len(gates), len(spares - self.used)))
        for bit, roles in sorted(gates.items()):
            nand, inverter = roles["NAND2"], roles["INVx1"]
            wrong = False
            for role, name in (("NAND2", nand), ("INVx1", inverter)):
                if name not in spares:
                    self.fail("%s of the scan_out[%d] gate is no spare in the DEF" % (name, bit))
                    wrong = True
                elif self.design.components[name]["master"] != GATE_MASTERS[role]:
                    self.fail("%s of the scan_out[%d] gate is %s, not %s"
                              % (name, bit, self.design.components[name]["master"], GATE_MASTERS[role]))
                    wrong = True
            if wrong:
                continue
            nets = {}
            for name, pins in ((nand, ("A", "B", "Y")), (inverter, ("A", "Y"))):
                for pin in pins:
                    nets[name, pin] = self.net_of(name, pin)
                    if nets[name, pin] is None:
                        self.fail("%s %s of the scan_out[%d] gate is on no net" % (name, pin, bit))
                        wrong = True
            if wrong:
                continue

            # NAND2 A on the tail of the chain, which keeps its functional loads
            tail, problem = self.chain_tail(bit)
            if tail is None:
                self.fail("chain %d has no tail for %s A: %s" % (bit, nand, problem))
            else:
                tail_net = self.net_of(tail, "QN")
                others = [term for term in self.design.nets[nets[nand, "A"]]["pins"] if term not in ((tail, "QN"), (nand, "A"))]
                if nets[nand, "A"] != tail_net:
                    self.fail("%s A is on net %s, not on net %s of chain %d's tail %s QN"
                              % (nand, nets[nand, "A"], tail_net, bit, tail))
                elif not others:
                    self.fail("net %s of chain %d's tail %s QN reaches nothing but %s A" % (tail_net, bit, tail, nand))

            # NAND2 B on the scan enable's tree, true
            polarity = tree.get(nets[nand, "B"])
            if polarity is None:
                self.fail("%s B is on net %s, not on the %s tree" % (nand, nets[nand, "B"], enable_port))
            elif polarity:
                self.fail("%s B is on net %s of the %s tree, which is inverted" % (nand, nets[nand, "B"], enable_port))

            # NAND2 Y into the inverter alone
            others = [term for term in self.design.nets[nets[nand, "Y"]]["pins"] if term != (nand, "Y")]
            if others != [(inverter, "A")]:
                self.fail("%s Y drives net %s with %s, not %s A alone"
                          % (nand, nets[nand, "Y"], " ".join("%s %s" % term for term in others) or "no pin", inverter))

            # Inverter Y into the port buffer of the bit, and nothing else
            port = "scan_out[%d]" % bit
            inst, pin, net, buffers = self.port_source(port)
            if not buffers:
                self.fail("%s has no port buffer" % port)
            elif (inst, pin) != (inverter, "Y"):
                self.fail("%s comes through %s from %s, not from %s Y"
                          % (port, " ".join(buffers), "%s %s" % (inst, pin) if inst else "no driver", inverter))
            else:
                loads = [term for term in self.design.nets[net]["pins"] if term != (inverter, "Y")]
                if loads != [(buffers[-1], "A")]:
                    self.fail("%s Y drives net %s with %s, not the port buffer %s A alone"
                              % (inverter, net, " ".join("%s %s" % term for term in loads), buffers[-1]))
            self.note("scan_out[%d] gate %s and %s, chain tail %s, port buffer %s"
                      % (bit, nand, inverter, tail, buffers[-1] if buffers else "none"))

    def is_free(self, name):
        """A spare with every input on a tie net and every output open."""
        ties = set(self.ties)
        for pin in self.pins(name, "INPUT"):
            net = self.net_of(name, pin)
            if net is None or not any(inst in ties for inst, _ in self.design.nets[net]["pins"]):
                return False
        for pin in self.pins(name, "OUTPUT"):
            for net in self.design.pin_nets.get((name, pin), []):
                if len(self.design.nets[net]["pins"]) > 1:
                    return False
        return True

    # Check each delay chain against its place in the enable tree
    def check_chains(self, enable_port):
        spares = set(self.spares)
        tree = self.enable_tree(enable_port)
        own_tree = self.enable_tree(enable_port, chains=False)
        if not tree:
            self.fail("there is no port %s for the delay chains" % enable_port)
        self.note("%d spares used by %d delay chains" % (len(self.chain_uses), len(self.chains)))
        allowed = "%s or %s" % (", ".join(CHAIN_MASTERS[:-1]), CHAIN_MASTERS[-1])
        behind = {}
        for chain in self.chains:
            index, cells, tap, out = chain["index"], chain["cells"], chain["tap"], chain["out"]
            below = self.tree_below(out) if out in self.design.nets else {}
            for net in below:
                behind.setdefault(net, index)

            # Each cell a spare of a delay cell's master, wired in
            wrong = False
            for name in cells:
                if name not in spares:
                    self.fail("%s of delay chain %d is no spare in the DEF" % (name, index))
                elif self.design.components[name]["master"] not in CHAIN_MASTERS:
                    self.fail("%s of delay chain %d is %s, not %s"
                              % (name, index, self.design.components[name]["master"], allowed))
                elif name in self.uses:
                    self.fail("%s of delay chain %d is also the scan_out[%d] gate's %s"
                              % (name, index, self.uses[name]["bit"], self.uses[name]["role"]))
                elif self.is_free(name):
                    self.fail("%s of delay chain %d is free in the DEF" % (name, index))
                else:
                    continue
                wrong = True
            inverters = [name for name in cells
                         if INVERTERS.match(self.design.components.get(name, {}).get("master", ""))]
            if len(inverters) % 2:
                self.fail("delay chain %d has %d inverter%s, an odd count"
                          % (index, len(inverters), "" if len(inverters) == 1 else "s"))
            if wrong:
                continue
            nets = {}
            for name in cells:
                for pin in ("A", "Y"):
                    nets[name, pin] = self.net_of(name, pin)
                    if nets[name, pin] is None:
                        self.fail("%s %s of delay chain %d is on no net" % (name, pin, index))
                        wrong = True
            if wrong:
                continue

            # First cell on the tap, a net of the enable's own tree
            if nets[cells[0], "A"] != tap:
                self.fail("%s A is on net %s, not on tap net %s of delay chain %d" % (cells[0], nets[cells[0], "A"], tap, index))
            if tap not in tree:
                self.fail("tap net %s of delay chain %d is not on the %s tree" % (tap, index, enable_port))
            elif tap not in own_tree:
                self.fail("tap net %s of delay chain %d is on the %s tree only behind another chain" % (tap, index, enable_port))

            # Each cell into the next alone
            for name, following in zip(cells, cells[1:]):
                others = [term for term in self.design.nets[nets[name, "Y"]]["pins"] if term != (name, "Y")]
                if others != [(following, "A")]:
                    self.fail("%s Y drives net %s with %s, not %s A alone"
                              % (name, nets[name, "Y"], " ".join("%s %s" % term for term in others) or "no pin", following))

            # Last cell into the listed loads and nothing else
            last = cells[-1]
            listed = [(inst, pin) for _, inst, pin in chain["loads"]]
            if nets[last, "Y"] != out:
                self.fail("%s Y is on net %s, not on out net %s of delay chain %d" % (last, nets[last, "Y"], out, index))
            else:
                reached = [term for term in self.design.nets[out]["pins"] if term != (last, "Y")]
                for inst, pin in listed:
                    if (inst, pin) not in reached:
                        self.fail("delay chain %d load %s %s is on net %s, not on out net %s"
                                  % (index, inst, pin, self.net_of(inst, pin) or "none", out))
                for inst, pin in reached:
                    if (inst, pin) not in listed:
                        self.fail("out net %s of delay chain %d reaches %s %s, which the chains file does not list"
                                  % (out, index, inst, pin))
            for kind, inst, pin in chain["loads"]:
                master = self.design.components.get(inst, {}).get("master")
                if master is None:
                    self.fail("delay chain %d load %s is not in the DEF" % (index, inst))
                elif kind == "se" and (pin != "SE" or not master.startswith("SDF") or inst in spares):
                    self.fail("delay chain %d load %s %s is no SE pin of a scan flop" % (index, inst, pin))
                elif kind == "branch" and (pin != "A" or not BUFFERS.match(master) or inst in spares):
                    self.fail("delay chain %d load %s %s is no input of a tree buffer or inverter" % (index, inst, pin))

            # Same polarity at the out net as at the tap, and the SE pins behind
            pins = sum(len(self.enable_pins(net)) for net in below)
            if out not in tree:
                self.fail("out net %s of delay chain %d is not on the %s tree" % (out, index, enable_port))
            elif tap in tree and tree[out] != tree[tap]:
                self.fail("out net %s of delay chain %d is inverted against tap net %s" % (out, index, tap))
            if pins != chain["pins"]:
                self.fail("delay chain %d reaches %d SE pins, not the %d that the chains file gives" % (index, pins, chain["pins"]))
            self.note("delay chain %d from %s through %s (%d inverter%s) to %s, %d load%s, %d SE pins"
                      % (index, tap, " ".join(cells), len(inverters), "" if len(inverters) == 1 else "s", out, len(listed),
                         "" if len(listed) == 1 else "s", pins))

        # Every scan flop's SE pin on a true net of the tree
        wrong = {}
        for name, component in sorted(self.design.components.items()):
            if not component["master"].startswith("SDF") or name in spares:
                continue
            net = self.net_of(name, "SE")
            if tree.get(net) == 0:
                continue
            wrong.setdefault((behind.get(net, -1), net in tree), []).append(name)
        for (index, inverted), names in sorted(wrong.items()):
            self.fail("%d SE pin%s %s %s, such as %s SE"
                      % (len(names), "" if len(names) == 1 else "s",
                         "of scan flops" if index < 0 else "behind delay chain %d" % index,
                         ("%s on inverted nets of the %s tree" if inverted else "%s off the %s tree")
                         % ("is" if len(names) == 1 else "are", enable_port), names[0]))

    def clock_network(self, clock_ports):
        """Nets of the clock tree: from the clock ports through buffers and gates, and every clock pin's net."""
        seeds = [self.design.ports[port]["net"] for port in clock_ports if self.design.ports.get(port, {}).get("net")]
        spares = set(self.spares + self.ties)
        for net, info in self.design.nets.items():
            if info["use"] == "CLOCK":
                seeds.append(net)
                continue
            for inst, pin in info["pins"]:
                if inst != "PIN" and inst not in spares and pin in ("CLK", "GCLK"):
                    seeds.append(net)
                    break
        clock_nets, nets = set(), seeds
        while nets:
            net = nets.pop()
            if net in clock_nets:
                continue
            clock_nets.add(net)
            for inst, pin in self.design.nets[net]["pins"]:
                if inst == "PIN" or inst in spares:
                    continue
                master = self.design.components[inst]["master"]
                if pin == "A" and BUFFERS.match(master) and self.net_of(inst, "Y"):
                    nets.append(self.net_of(inst, "Y"))
                elif pin == "CLK" and master.startswith("ICG") and self.net_of(inst, "GCLK"):
                    nets.append(self.net_of(inst, "GCLK"))
        return clock_nets

    # Keep the spares off the clock tree
    def check_clock(self, clock_ports):
        for port in clock_ports:
            if port not in self.design.ports:
                self.fail("the clock port %s is not in the DEF" % port)
        clock_nets = self.clock_network(clock_ports)
        self.note("clock network of %d nets from %s" % (len(clock_nets), ", ".join(clock_ports)))
        spares = set(self.spares + self.ties)
        for net in sorted(clock_nets):
            for inst, pin in self.design.nets[net]["pins"]:
                if inst in spares:
                    self.fail("clock net %s touches %s %s" % (net, inst, pin))

    # Check that the spares and ties are FIXED
    def check_fixed(self):
        for name in self.ties + self.spares:
            status = self.design.components[name]["status"]
            if status != "FIXED":
                self.fail("%s is %s, not FIXED" % (name, status))

    def centroids(self):
        centroids = {}
        for index, cluster in self.clusters.items():
            points = []
            for name in list(cluster["cells"].values()) + cluster["ties"]:
                component = self.design.components[name]
                master = self.master(name)
                if component["x"] is None or master is None:
                    continue
                width, height = master["size"]
                points.append((component["x"] + width / 2, component["y"] + height / 2))
            if points:
                centroids[index] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        return centroids

    # Measure the reach from every row location outside the memories
    def check_reach(self, sites, grid):
        design = self.design
        centroids = self.centroids()
        if not centroids:
            self.fail("reach: no placed cluster to measure from")
            return
        left, bottom, right, top = core_box(design, sites)
        units = design.units
        rows = [(row["x"] / units, row["y"] / units, row["x_end"] / units, row["y"] / units + sites[row["site"]][1])
                for row in design.rows]
        memories = []
        for name, component in design.components.items():
            master = self.lef.get(component["master"])
            if master and master["class"].startswith("BLOCK") and component["x"] is not None:
                width, height = master["size"]
                if component["orient"] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                memories.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
        points, beyond = 0, 0
        worst = (-1.0, None, None)
        y = bottom + grid / 2
        while y < top:
            spans = [(row[0], row[2]) for row in rows if row[1] <= y < row[3]]
            x = left + grid / 2
            while x < right and spans:
                if any(start <= x < end for start, end in spans) and \
                        not any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in memories):
                    points += 1
                    distance, index = min((abs(x - cx) + abs(y - cy), index) for index, (cx, cy) in centroids.items())
                    if distance > worst[0]:
                        worst = (distance, (x, y), index)
                    if distance > self.plan.reach:
                        beyond += 1
                x += grid
            y += grid
        if points == 0:
            self.fail("reach: no row location sampled")
            return
        distance, (x, y), index = worst
        self.note("reach: %d row locations on a %g um grid, worst %.1f um at (%.1f, %.1f) from cluster %02d, limit %g um"
                  % (points, grid, distance, x, y, index, self.plan.reach))
        if beyond:
            self.fail("reach: %d row locations lie over %g um from every cluster, the worst %.1f um at (%.1f, %.1f)"
                      % (beyond, self.plan.reach, distance, x, y))


def clock_ports(settings, root):
    """Ports with a clock defined on them in the constraints."""
    ports = []
    for key in ("FUNC_SDC", "SHIFT_SDC"):
        if key not in settings:
            continue
        path = os.path.join(root, settings[key])
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError("cannot read %s: %s" % (path, error.strerror))
        for port in re.findall(r"create_clock\b.*\[get_ports\s+\{?([\w\[\]]+)\}?\s*\]", text):
            if port not in ports:
                ports.append(port)
    if not ports:
        raise InputError("the constraints define no clock on a port")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--grid", type=float, default=1.0, help="reach sampling pitch, um")
    parser.add_argument("--gates", help="scan_out gates (bit:NAND2:INVx1), in place of the settings' SCAN_OUT_GATES")
    parser.add_argument("--chains", help="chains file of the scan enable hold stage")
    args = parser.parse_args()

    # Read the plan, the kit, the constraints' clocks and the design
    print("check_spares: reading %s" % args.def_file)
    try:
        settings = read_settings(args.settings)
        plan = Plan(settings)
        uses = read_uses(settings.get("SCAN_OUT_GATES", "") if args.gates is None else args.gates)
        chains = read_chains(args.chains) if args.chains else []
        lef, sites = read_lef(args.lef or default_lefs(settings))
        clocks = clock_ports(settings, os.path.dirname(os.path.dirname(os.path.abspath(args.settings))))
        design = read_def(args.def_file)
        check = Check(design, lef, plan, uses, chains)
    except (OSError, InputError) as error:
        print("check_spares: FAIL %s" % error)
        print("check_spares: FAIL, 1 fault")
        sys.exit(1)

    # Run the checks in turn
    check.begin()
    check.check_clusters()
    check.check_pins_known()
    check.verdict("clusters and mix")
    check.begin()
    check.check_ties()
    check.verdict("tie nets and spare inputs")
    check.begin()
    check.check_outputs()
    check.verdict("open outputs")
    check.begin()
    check.check_scan()
    check.verdict("scan chains")
    check.begin()
    check.check_gates(settings.get("SCAN_ENABLE", "scan_en"))
    check.verdict("scan_out gates")
    if chains:
        check.begin()
        check.check_chains(settings.get("SCAN_ENABLE", "scan_en"))
        check.verdict("delay chains")
    check.begin()
    check.check_clock(clocks)
    check.verdict("clock tree")
    check.begin()
    check.check_fixed()
    check.verdict("FIXED placement")
    check.begin()
    try:
        check.check_reach(sites, args.grid)
    except InputError as error:
        check.fail(str(error))
    check.verdict("reach")

    if check.faults:
        print("check_spares: FAIL, %d fault%s" % (check.faults, "" if check.faults == 1 else "s"))
        sys.exit(1)
    print("check_spares: passed")


if __name__ == "__main__":
    main()
