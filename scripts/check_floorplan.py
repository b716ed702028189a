#!/usr/bin/env python3
"""Floorplan and scan check of a placed design"""

import argparse
import glob
import os
import re
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    """Size and signal pin boxes of every LEF macro, and the size of each site."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        use = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                macros["SITE " + site] = {"size": (float(words[1]), float(words[3])), "pins": []}
                site = None
            elif words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "pins": []}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin, use = words[1], "SIGNAL"
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "RECT" and use == "SIGNAL":
                macros[name]["pins"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_pins = []
        self.blockages = []
        self.routed_layers = set()
        self.parse(open(path).read())

    def parse(self, text):
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
            self.rows.append((x / self.units, y / self.units, (x + count_x * step_x) / self.units))
        self.sites = set(re.findall(r"^ROW\s+\S+\s+(\S+)", text, re.M))
        self.parse_components(self.section(text, "COMPONENTS"))
        self.parse_pins(self.section(text, "PINS"))
        self.parse_nets(self.section(text, "NETS"))
        for blockage in re.finditer(r"-\s+PLACEMENT.*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                    self.section(text, "BLOCKAGES")):
            self.blockages.append(tuple(int(value) / self.units for value in blockage.groups()))
        for layer in re.findall(r"\b(?:ROUTED|NEW)\s+(\w+)", self.section(text, "NETS")):
            self.routed_layers.add(layer)

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    def parse_components(self, text):
        for entry in text.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
            halo = re.search(r"\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
            self.components[self.unescape(name)] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
                "halo": tuple(int(value) / self.units for value in halo.groups()) if halo else None,
            }

    def parse_pins(self, text):
        for entry in text.split(";\n"):
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, net, rest = match.groups()
            use = re.search(r"\+\s+USE\s+(\w+)", rest)
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest)
            layer = re.search(r"\+\s+LAYER\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
            pin = {"net": self.unescape(net), "use": use.group(1) if use else "SIGNAL",
                   "direction": direction.group(1) if direction else "INPUT",
                   "layer": layer.group(1) if layer else None, "x": None, "y": None}
            if place:
                pin["x"] = int(place.group(1)) / self.units
                pin["y"] = int(place.group(2)) / self.units
            if pin["use"] in ("POWER", "GROUND"):
                self.special_pins.append(pin)
            else:
                self.pins[self.unescape(name)] = pin

    def parse_nets(self, text):
        for entry in text.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, rest = match.groups()
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
            self.nets[self.unescape(name)] = [(self.unescape(inst), pin) for inst, pin in terms]

    @staticmethod
    def unescape(name):
        return name.replace("\\", "")


class Checker:
    def __init__(self, design, settings, lef, legal):
        self.design = design
        self.legal = legal
        self.settings = settings
        self.lef = lef
        self.failures = 0

    def fail(self, message):
        print("check_floorplan: FAIL " + message)
        self.failures += 1

    def note(self, message):
        print("check_floorplan: " + message)

    def core(self):
        left = min(row[0] for row in self.design.rows)
        right = max(row[2] for row in self.design.rows)
        bottom = min(row[1] for row in self.design.rows)
        height = self.row_height()
        top = max(row[1] for row in self.design.rows) + height
        return left, bottom, right, top

    def row_height(self):
        site = "SITE " + sorted(self.design.sites)[0]
        if site not in self.lef:
            sys.exit("check_floorplan: the LEF has no %s" % site)
        return self.lef[site]["size"][1]

    def box(self, name):
        component = self.design.components[name]
        width, height = self.lef[component["master"]]["size"]
        if component["orient"] in ("R90", "R270", "MXR90", "MYR90", "E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    def macros(self):
        return [name for name, component in self.design.components.items()
                if component["master"] in self.lef and re.match(r"fake(ram|regfile)", component["master"])]

    def check_outline_and_utilization(self):
        left, bottom, right, top = self.core()
        width, height = right - left, top - bottom
        ratio = width / height
        self.note("core %.2f x %.2f um, aspect %.3f" % (width, height, ratio))
        if self.settings.get("SLOT_WIDTH"):
            self.check_slot(left, bottom, right, top)
        elif abs(ratio - 1.5) > 0.015:
            self.fail("core aspect %.3f is not 3:2" % ratio)
        area = 0.0
        for name, component in self.design.components.items():
            if component["master"] not in self.lef:
                self.fail("component %s has unknown master %s" % (name, component["master"]))
                continue
            if re.match(r"(FILLER|DECAP)", component["master"]):
                continue
            size = self.lef[component["master"]]["size"]
            area += size[0] * size[1]
        utilization = 100.0 * area / (width * height)
        if not self.settings.get("UTILIZATION_TARGET"):
            # A slot sets the outline, so utilization is an outcome held to a ceiling
            ceiling = float(self.settings["UTILIZATION_CEILING"])
            self.note("utilization %.1f%% (cells, taps and memories over the core; ceiling %.1f%%)" % (utilization, ceiling))
            if utilization > ceiling:
                self.fail("utilization %.1f%% is over the ceiling of %.1f%%" % (utilization, ceiling))
            return
        target = float(self.settings["UTILIZATION_TARGET"])
        self.note("utilization %.1f%% (cells, taps and memories over the core; target %.0f%% when routed)"
                  % (utilization, target))
        if self.routed:
            # On the routed database the target holds to half a point either way
            if abs(utilization - target) > 0.5:
                self.fail("utilization %.1f%% on the routed database is not the %.0f%% target" % (utilization, target))
        elif utilization > target:
            self.fail("utilization %.1f%% is over the %.0f%% target before the tree and repair" % (utilization, target))

    def check_slot(self, left, bottom, right, top):
        """A slot's die: 3:2 on the site and row grid, each side within 0.2 um
        under the slot, and a core of the most whole sites and rows that fit
        inside it with the margin."""
        die_left, die_bottom, die_right, die_top = self.design.die
        die_width, die_height = die_right - die_left, die_top - die_bottom
        slot_width, slot_height = float(self.settings["SLOT_WIDTH"]), float(self.settings["SLOT_HEIGHT"])
        margin = float(self.settings["CORE_MARGIN"])
        self.note("die %.3f x %.3f um, aspect %.3f, in a slot of %.1f x %.1f um"
                  % (die_width, die_height, die_width / die_height, slot_width, slot_height))
        if abs(die_width / die_height - 1.5) > 0.015:
            self.fail("die aspect %.3f is not 3:2" % (die_width / die_height))
        for name, size, slot in (("width", die_width, slot_width), ("height", die_height, slot_height)):
            if size > slot + 1e-6 or size < slot - 0.2 - 1e-6:
                self.fail("die %s %.3f um is not within 0.2 um under the slot's %.1f um" % (name, size, slot))
        site = self.lef["SITE " + sorted(self.design.sites)[0]]["size"][0]
        row_height = self.row_height()
        for name, start, end, pitch, slot in (("width", left - die_left, die_right - right, site, slot_width),
                                              ("height", bottom - die_bottom, die_top - top, row_height, slot_height)):
            if abs(start - margin) > 1e-3 or abs(end - margin) > 1e-3:
                self.fail("core %s leaves %.3f and %.3f um to the die, not the %.2f um margin" % (name, start, end, margin))
        sites = round((right - left) / site)
        rows = round((top - bottom) / row_height)
        most_sites = int((slot_width - 2 * margin) / site + 1e-6)
        most_rows = int((slot_height - 2 * margin) / row_height + 1e-6)
        self.note("core %d sites x %d rows; the slot holds %d x %d" % (sites, rows, most_sites, most_rows))
        if sites != most_sites or rows != most_rows:
            self.fail("core of %d sites x %d rows is not the %d x %d that the slot holds" % (sites, rows, most_sites, most_rows))

    def check_macros(self):
        left, bottom, right, top = self.core()
        halo = float(self.settings["MACRO_HALO"])
        channel = float(self.settings["MACRO_CHANNEL_MIN"])
        macros = self.macros()
        self.note("%d memories" % len(macros))
        if len(macros) != 6:
            self.fail("%d memories placed, not 6" % len(macros))
        boxes = {name: self.box(name) for name in macros}
        for name in macros:
            component = self.design.components[name]
            x1, y1, x2, y2 = boxes[name]
            if component["status"] not in ("FIXED", "FIRM"):
                self.fail("memory %s is %s, not fixed" % (name, component["status"]))
            if component["orient"] not in ("N", "FN"):
                self.fail("memory %s stands in %s, not R0 or MY" % (name, component["orient"]))
                continue
            if abs(y2 - top) > 0.1:
                self.fail("memory %s is %.2f um from the north edge, not flush" % (name, top - y2))
            if x1 < left - 1e-3 or x2 > right + 1e-3 or y1 < bottom - 1e-3:
                self.fail("memory %s lies outside the core" % name)

            # Find the pin edge from the LEF, then mirror it for MY
            master = self.lef[component["master"]]
            width = master["size"][0]
            pins_west = sum(1 for rect in master["pins"] if rect[0] < width / 2)
            pins_east = len(master["pins"]) - pins_west
            edge = "west" if pins_west >= pins_east else "east"
            if component["orient"] == "FN":
                edge = "east" if edge == "west" else "west"

            # The strip in front of the pin edge must be free for logic
            depth = halo + channel
            strip = (x1 - depth, y1, x1, y2) if edge == "west" else (x2, y1, x2 + depth, y2)
            if strip[0] < left - 1e-3 or strip[2] > right + 1e-3:
                self.fail("memory %s faces the core edge with its %s pins" % (name, edge))
            for other in macros:
                if other != name and overlap(strip, boxes[other]):
                    self.fail("memory %s faces %s with its %s pins, leaving no channel" % (name, other, edge))
            self.note("memory %s (%s) %s, pins %s" % (name, component["master"],
                                                     "R0" if component["orient"] == "N" else "MY", edge))

            # Keep-out: a halo, no rows and a placement blockage around the memory
            keep_out = (x1 - halo + 1e-3, y1 - halo + 1e-3, x2 + halo - 1e-3, y2 + halo - 1e-3)
            if component["halo"] is None or min(component["halo"]) < halo - 1e-3:
                self.fail("memory %s has no halo of %.1f um" % (name, halo))
            row_height = self.row_height()
            if any(overlap(keep_out, (row[0], row[1], row[2], row[1] + row_height)) for row in self.design.rows):
                self.fail("rows reach into the halo of %s" % name)
            clipped = (max(keep_out[0], left), max(keep_out[1], bottom), min(keep_out[2], right), min(keep_out[3], top))
            if not any(covers(blockage, clipped) for blockage in self.design.blockages):
                self.fail("no placement blockage covers the halo of %s" % name)

            # Legal cells must stand clear of it; cells of a global placement may not yet
            intruders = [cell for cell, other in self.design.components.items()
                         if cell not in macros and other["x"] is not None
                         and overlap(keep_out, self.cell_box(cell))]
            if intruders and self.legal:
                self.fail("%d cells lie in the halo of %s, such as %s" % (len(intruders), name, intruders[0]))
            elif intruders:
                self.note("%d cells of the global placement lie in the halo of %s, until legalization" % (len(intruders), name))

        corner = [name for name in macros if re.search(r"(^|[./])%s($|[./\[])" % re.escape(self.settings["CORNER_MACRO"]), name)]
        if len(corner) != 1:
            self.fail("the corner memory %s is not found once" % self.settings["CORNER_MACRO"])
        else:
            x1, y1, x2, y2 = boxes[corner[0]]
            if abs(x2 - right) > 0.1 or abs(y2 - top) > 0.1 or self.design.components[corner[0]]["orient"] != "N":
                self.fail("memory %s is not in R0 at the north-east corner" % corner[0])

    def cell_box(self, name):
        component = self.design.components[name]
        width, height = self.lef[component["master"]]["size"]
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    def check_pins(self):
        die_left, die_bottom, die_right, die_top = self.design.die
        left, bottom, right, top = self.core()
        engine_bottom = top - float(self.settings["ENGINE_DEPTH"])
        side = {}
        for name, pin in self.design.pins.items():
            if pin["x"] is None:
                self.fail("pin %s is not placed" % name)
                continue
            distances = {"west": pin["x"] - die_left, "east": die_right - pin["x"],
                         "south": pin["y"] - die_bottom, "north": die_top - pin["y"]}
            side[name] = min(distances, key=distances.get)
            if LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(self.settings["MAX_ROUTING_LAYER"]):
                self.fail("pin %s is on %s, above the signal layers" % (name, pin["layer"]))
        expected = {"west": r"band\d_", "east": r"out_data", "south": r"host_|core_clk|reg_clk|core_rst_n|reg_rst_n|quiet|scan_"}
        for name, edge in side.items():
            wanted = [edge_name for edge_name, pattern in expected.items() if re.match(pattern, name)]
            if wanted != [edge]:
                self.fail("pin %s is on the %s edge, not the %s edge" % (name, edge, wanted[0] if wanted else "(none)"))
        counts = {edge: sum(1 for value in side.values() if value == edge) for edge in ("west", "east", "south", "north")}
        self.note("pins: %(west)d west, %(east)d east, %(south)d south, %(north)d north" % counts)

        # Band order: band 0 northmost, all below the engine band
        spans = []
        for band in range(3):
            ys = [pin["y"] for name, pin in self.design.pins.items() if name.startswith("band%d_" % band)]
            if not ys:
                self.fail("band %d has no pins" % band)
                return
            spans.append((min(ys), max(ys)))
            if max(ys) > engine_bottom:
                self.fail("band %d pins reach into the engine band" % band)
        for band in range(2):
            if spans[band][0] <= spans[band + 1][1]:
                self.fail("band %d pins are not all north of band %d" % (band, band + 1))
        corner = [self.box(name) for name in self.macros()
                  if re.search(r"(^|[./])%s($|[./\[])" % re.escape(self.settings["CORNER_MACRO"]), name)]
        outputs = [pin["y"] for name, pin in self.design.pins.items() if name.startswith("out_data")]
        if corner and outputs and max(outputs) > corner[0][1]:
            self.fail("out_data pins reach above the bottom of the corner memory")

    def check_layers(self):
        high = self.settings["MAX_ROUTING_LAYER"]
        low = self.settings["MIN_ROUTING_LAYER"]
        if LAYER_ORDER.index(high) > LAYER_ORDER.index("M7") or LAYER_ORDER.index(low) < LAYER_ORDER.index("M1"):
            self.fail("signal layers %s to %s leave M1 to M7" % (low, high))
        above = [layer for layer in self.design.routed_layers if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index("M7")]
        if above:
            self.fail("signal wires on %s" % ", ".join(sorted(above)))
        supply_layers = {pin["layer"] for pin in self.design.special_pins}
        if supply_layers != {"M9"}:
            self.fail("supply pins are on %s, not M9 alone" % (", ".join(sorted(filter(None, supply_layers))) or "no layer"))
        self.note("signal layers %s to %s, supply pins on %s" % (low, high, ", ".join(sorted(filter(None, supply_layers)))))

    def check_chains(self):
        design = self.design
        pins_of = {}
        for net, terms in design.nets.items():
            for inst, pin in terms:
                pins_of.setdefault(inst, {})[pin] = net
        driver = {}
        for net, terms in design.nets.items():
            for inst, pin in terms:
                if inst == "PIN":
                    if design.pins.get(pin, {}).get("direction") == "INPUT":
                        driver[net] = (inst, pin)
                elif pin in ("QN", "Q", "Y", "GCLK", "L", "H", "CON", "SN"):
                    driver[net] = (inst, pin)
        flops = [name for name, component in design.components.items() if component["master"].startswith("SDFH")]

        def source(net):
            for _ in range(16):
                inst, pin = driver.get(net, (None, None))
                if inst is None or inst == "PIN":
                    return inst, pin
                master = design.components[inst]["master"]
                if re.match(r"(BUF|INV|HB)", master) and "A" in pins_of.get(inst, {}):
                    net = pins_of[inst]["A"]
                    continue
                return inst, pin
            return None, None

        def domain(inst):
            net = pins_of[inst].get("CLK")
            for _ in range(32):
                source_inst, pin = source(net)
                if source_inst == "PIN":
                    return pin
                if source_inst is None or not design.components[source_inst]["master"].startswith("ICG"):
                    return None
                net = pins_of[source_inst]["CLK"]
            return None

        domains = {flop: domain(flop) for flop in flops}
        asynchronous = self.settings["ASYNC_INPUTS"].split()
        first_stages = set()
        for flop in flops:
            source_inst, pin = source(pins_of[flop].get("D"))
            if source_inst == "PIN" and pin in asynchronous:
                first_stages.add(flop)
            elif source_inst in domains and domains[source_inst] != domains[flop]:
                first_stages.add(flop)

        # Trace each chain from its scan input along the scan inputs of its
        # cells, through the buffers that repair puts on long links
        loads = {}
        for net, terms in design.nets.items():
            for inst, pin in terms:
                if inst != "PIN" and pin in ("SI", "D", "A"):
                    loads.setdefault(net, []).append((inst, pin))

        # Find the nets of the scan_en tree that carry scan_en true, through
        # its buffers and inverter pairs
        enable_true = set()
        enable = design.pins.get(self.settings.get("SCAN_ENABLE", "scan_en"), {}).get("net")
        pending, polarity = [(enable, False)] if enable else [], {}
        while pending:
            net, inverted = pending.pop()
            if net in polarity:
                continue
            polarity[net] = inverted
            if not inverted:
                enable_true.add(net)
            for inst, pin in loads.get(net, []):
                master = design.components[inst]["master"]
                if pin == "A" and re.match(r"(BUF|INV|HB)", master) and "Y" in pins_of[inst]:
                    pending.append((pins_of[inst]["Y"], inverted != master.startswith("INV")))

        # Follow a chain's link through buffers, and through a NAND2 whose
        # other input is scan_en, which gates the scan output
        def reach(net):
            found, nets, visited = [], [net], set()
            while nets:
                net = nets.pop()
                if net in visited:
                    continue
                visited.add(net)
                for inst, pin in loads.get(net, []):
                    master = design.components[inst]["master"]
                    if (pin == "SI" and master.startswith("SDFH")) or (pin == "D" and master.startswith("DLL")):
                        found.append((inst, pin))
                    elif pin == "A" and re.match(r"(BUF|INV|HB)", master) and "Y" in pins_of[inst]:
                        nets.append(pins_of[inst]["Y"])
                    elif (pin == "A" and master.startswith("NAND2") and pins_of[inst].get("B") in enable_true
                          and "Y" in pins_of[inst]):
                        nets.append(pins_of[inst]["Y"])
            return found, visited

        count = int(self.settings["SCAN_CHAINS"])
        tail_clock = self.settings["SCAN_TAIL_CLOCK"]
        lengths = []
        seen = set()
        for chain in range(count):
            scan_in = design.pins.get("scan_in[%d]" % chain)
            scan_out = design.pins.get("scan_out[%d]" % chain)
            if not scan_in or not scan_out:
                self.fail("chain %d has no scan_in or scan_out pin" % chain)
                continue
            net = scan_in["net"]
            members = []
            latches = 0
            while True:
                following, visited = reach(net)
                if len(following) != 1:
                    break
                inst, pin = following[0]
                if inst in seen:
                    self.fail("chain %d loops back to %s" % (chain, inst))
                    break
                seen.add(inst)
                if pin == "D":
                    latches += 1
                    net = pins_of[inst].get("Q")
                    continue
                members.append(inst)
                net = pins_of[inst].get("QN")
            if scan_out["net"] not in reach(net)[1]:
                self.fail("chain %d does not end on scan_out[%d]" % (chain, chain))
            lengths.append(len(members))
            if members and members[-1] in first_stages:
                self.fail("chain %d ends on the synchronizer first stage %s" % (chain, members[-1]))
            clocks = [domains[member] for member in members]
            if tail_clock in clocks:
                first_tail = clocks.index(tail_clock)
                if any(clock != tail_clock for clock in clocks[first_tail:]):
                    self.fail("chain %d has %s flops that are not at its end" % (chain, tail_clock))
                if first_tail > 0 and latches != 1:
                    self.fail("chain %d changes clock with %d lockup latches, not one" % (chain, latches))
        # Leave out the spare flops, which stand in no chain by design
        prefix = self.settings.get("SPARE_PREFIX")
        spares = {flop for flop in flops if prefix and flop.startswith(prefix)}
        missing = [flop for flop in flops if flop not in seen and flop not in spares]
        if missing:
            self.fail("%d scan flops are in no chain, such as %s" % (len(missing), missing[0]))
        if lengths:
            mean = sum(lengths) / len(lengths)
            self.note("%d chains of %d to %d flops, mean %.1f; %d synchronizer first stages; %d spare flops left out"
                      % (len(lengths), min(lengths), max(lengths), mean, len(first_stages), len(spares)))
            for chain, length in enumerate(lengths):
                if abs(length - mean) > 0.05 * mean:
                    self.fail("chain %d has %d flops, over 5%% from the mean of %.1f" % (chain, length, mean))
        if len(lengths) != count:
            self.fail("%d chains traced, not %d" % (len(lengths), count))


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3 and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="settings files, each read over the one before")
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--legal", action="store_true", help="the placement is legalized, so cells must clear the halos")
    parser.add_argument("--routed", action="store_true", help="the database is routed, so utilization must meet its target")
    arguments = parser.parse_args()

    settings = {}
    for path in arguments.settings:
        settings.update(read_settings(path))
    platform = os.environ.get("PLATFORM_DIR", settings.get("PLATFORM_DIR", ""))
    lefs = arguments.lef if arguments.lef else sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not lefs:
        sys.exit("check_floorplan: no LEF found")
    print("check_floorplan: reading %s" % arguments.def_file)
    checker = Checker(Def(arguments.def_file), settings, read_lef_sizes(lefs), arguments.legal)
    checker.routed = arguments.routed
    checker.check_outline_and_utilization()
    checker.check_macros()
    checker.check_pins()
    checker.check_layers()
    checker.check_chains()
    if checker.failures:
        print("check_floorplan: %d failures" % checker.failures)
        sys.exit(1)
    print("check_floorplan: passed")


if __name__ == "__main__":
    main()
