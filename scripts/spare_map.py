#!/usr/bin/env python3
# Coosa-BRC spare-cell map

import argparse
import csv
import os
import re
import sys

THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GATE_MASTERS = {"NAND2": "NAND2x1_ASAP7_75t_R", "INVx1": "INVx1_ASAP7_75t_R"}
CHAIN_MASTERS = ("INVx1_ASAP7_75t_R", "INVx2_ASAP7_75t_R", "BUFx2_ASAP7_75t_R")
SECTIONS = {"COMPONENTS", "PINS", "NETS"}
SKIPPED = {"VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "SPECIALNETS", "BLOCKAGES", "PROPERTYDEFINITIONS",
           "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES"}


class InputError(Exception):
    pass


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^([A-Z_]+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = re.sub(r"\s+", " ", match.group(2))
    return settings


class Plan:
    def __init__(self, settings):
        try:
            self.prefix = settings["SPARE_PREFIX"]
            self.tie = settings["SPARE_TIE"]
            self.ties = int(settings.get("SPARE_TIES", "1"))
            self.columns = int(settings["SPARE_COLUMNS"])
            self.rows = int(settings["SPARE_ROWS"])
            self.reach = float(settings["SPARE_REACH"])
            self.cells = []
            for item in settings["SPARE_CLUSTER"].split():
                master, count = item.rsplit(":", 1)
                self.cells += [master] * int(count)
        except (KeyError, ValueError) as error:
            raise InputError("the settings give no usable spare plan (%s)" % error)
        if not self.cells:
            raise InputError("SPARE_CLUSTER lists no cells")
        self.clusters = self.columns * self.rows
        self.name = re.compile(r"^%s(\d+)_(\d+|tie\d*)$" % re.escape(self.prefix))


def read_uses(text):
    """Spares wired in by a release, by name, from SCAN_OUT_GATES (bit:NAND2:INVx1)."""
    uses, bits = {}, set()
    for item in text.split():
        parts = item.split(":")
        if len(parts) != 3 or not parts[0].isdigit() or not all(parts[1:]):
            raise InputError("SCAN_OUT_GATES item %s is not bit:NAND2:INVx1" % item)
        bit = int(parts[0])
        if bit in bits:
            raise InputError("SCAN_OUT_GATES gives scan_out[%d] twice" % bit)
        bits.add(bit)
        for role, name in zip(GATE_MASTERS, parts[1:]):
            if name in uses:
                raise InputError("SCAN_OUT_GATES gives %s twice" % name)
            uses[name] = {"bit": bit, "role": role, "masters": (GATE_MASTERS[role],),
                          "change": "release 1.3 scan_out[%d] gate" % bit}
    return uses


def read_chains(path):
    """Delay chains of the scan enable, from the chains file of release 1.6's hold stage."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    chains = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        head = re.match(r"^chain (\d+) tap (\S+) cells (\S+(?: \S+)*) out (\S+) loads (\d+) pins (\d+)\s*$", line)
        load = re.match(r"^\s+load (branch|se) (\S+)/(\w+)\s*$", line)
        if head:
            if int(head.group(1)) != len(chains):
                raise InputError("%s line %d: chain %s is not chain %d" % (path, number, head.group(1), len(chains)))
            chains.append({"index": len(chains), "tap": head.group(2), "cells": head.group(3).split(),
                           "out": head.group(4), "count": int(head.group(5)), "pins": int(head.group(6)), "loads": []})
        elif load and chains:
            chains[-1]["loads"].append((load.group(1), load.group(2), load.group(3)))
        else:
            raise InputError("%s line %d: cannot read %s" % (path, number, line.strip()[:80]))
    if not chains:
        raise InputError("%s lists no chains" % path)
    for chain in chains:
        if len(chain["loads"]) != chain["count"]:
            raise InputError("%s: chain %d lists %d loads, not the %d of its head line"
                             % (path, chain["index"], len(chain["loads"]), chain["count"]))
    return chains


def chain_uses(chains):
    """Spares of the delay chains, by name."""
    uses = {}
    for chain in chains:
        for number, name in enumerate(chain["cells"], 1):
            if name in uses:
                raise InputError("the chains file gives %s twice, in chains %d and %d"
                                 % (name, uses[name]["chain"], chain["index"]))
            uses[name] = {"chain": chain["index"], "cell": number, "masters": CHAIN_MASTERS,
                          "change": "release 1.6 scan_en hold chain %d cell %d of %d"
                                    % (chain["index"], number, len(chain["cells"]))}
    return uses


def default_lefs(settings):
    platform = os.environ.get("PLATFORM_DIR", settings.get("PLATFORM_DIR", ""))
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
    lefs += [os.path.join(platform, "lef", macro + ".lef") for macro in settings.get("MACROS", "").split()]
    return lefs


def read_lef(paths):
    """Size and pin directions of every macro, and the height of each site."""
    macros, sites = {}, {}
    for path in paths:
        try:
            lines = open(path).readlines()
        except OSError as error:
            raise InputError("cannot read LEF %s: %s" % (path, error.strerror))
        macro = pin = site = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif macro and words[0] == "CLASS" and pin is None:
                macros[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                macros[macro]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin and words[0] in ("DIRECTION", "USE"):
                macros[macro]["pins"][pin][words[0].lower()] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if not macros:
        raise InputError("the LEFs hold no macros")
    return macros, sites


class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_nets = {}


def unescape(name):
    return name.replace("\\", "")


class DefReader:
    """Rows, components, ports and each net's pins from a DEF, line by line."""

    def __init__(self, path):
        self.path = path
        self.design = Design()
        self.section = None
        self.closed = set()
        self.entry = []
        self.net = None
        self.in_pins = False
        self.ended = False

    def read(self):
        try:
            stream = open(self.path)
        except OSError as error:
            raise InputError("cannot read %s: %s" % (self.path, error.strerror))
        with stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                try:
                    self.line(number, line, words)
                except (IndexError, ValueError):
                    raise InputError("%s line %d: cannot read %s" % (self.path, number, line.strip()[:80]))
        missing = ["END " + name for name in sorted(SECTIONS) if name not in self.closed]
        if missing or not self.ended:
            raise InputError("%s is cut short: no %s" % (self.path, ", ".join(missing) or "END DESIGN"))
        design = self.design
        if design.units is None or design.die is None or not design.rows:
            raise InputError("%s has no UNITS, DIEAREA or ROW" % self.path)
        return design

    def line(self, number, line, words):
        design = self.design
        if self.section is None:
            head = words[0]
            if head == "UNITS":
                design.units = float(words[3])
            elif head == "DIEAREA":
                design.die = tuple(float(word) for word in words if re.match(r"^-?\d+$", word))[:4]
            elif head == "ROW":
                x, y, count_x, step_x = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design.rows.append({"site": words[2], "x": x, "y": y, "x_end": x + count_x * step_x, "orient": words[5]})
            elif head in SECTIONS or head in SKIPPED:
                self.section = head
            elif head == "END" and words[1:2] == ["DESIGN"]:
                self.ended = True
            return

        if words[0] == "END" and words[1:2] == [self.section]:
            if self.entry or self.net is not None:
                raise InputError("%s line %d: %s ends inside an entry" % (self.path, number, self.section))
            self.closed.add(self.section)
            self.section = None
            return
        if self.section in SKIPPED:
            return

        # Read a net's pins, which come before its first attribute, and pass over its routing
        if self.section == "NETS":
            if self.net is None:
                if words[0] != "-":
                    raise InputError("%s line %d: no net starts here: %s" % (self.path, number, line.strip()[:80]))
                self.net = unescape(words[1])
                design.nets[self.net] = {"pins": [], "use": "SIGNAL"}
                self.in_pins = True
                words = words[2:]
            if self.in_pins:
                index = 0
                while index < len(words):
                    if words[index] in ("+", ";"):
                        self.in_pins = False
                        break
                    if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                        raise InputError("%s line %d: cannot read the pins of net %s" % (self.path, number, self.net))
                    term = (unescape(words[index + 1]), words[index + 2])
                    design.nets[self.net]["pins"].append(term)
                    design.pin_nets.setdefault(term, []).append(self.net)
                    index += 4
            if "+ USE " in line:
                design.nets[self.net]["use"] = re.search(r"\+ USE (\w+)", line).group(1)
            if line.rstrip().endswith(";"):
                self.net = None
            return

        # Gather a component's or port's words up to its semicolon
        if not self.entry and words[0] != "-":
            raise InputError("%s line %d: no %s entry starts here" % (self.path, number, self.section.lower()))
        self.entry += words
        if self.entry[-1] != ";":
            return
        if self.section == "COMPONENTS":
            read_component(design, self.entry, self.path, number)
        else:
            read_port(design, self.entry)
        self.entry = []


def read_def(path):
    return DefReader(path).read()


def read_component(design, words, path, number):
    if len(words) < 4 or not re.match(r"^[\w.\-]+$", words[2]):
        raise InputError("%s line %d: cannot read the component %s" % (path, number, " ".join(words[1:3])))
    name, master = unescape(words[1]), words[2]
    component = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            try:
                component.update(status=word, x=int(words[index + 2]) / design.units,
                                 y=int(words[index + 3]) / design.units, orient=words[index + 5])
            except (IndexError, ValueError):
                raise InputError("%s line %d: cannot read the placement of %s" % (path, number, name))
    design.components[name] = component


def read_port(design, words):
    name = unescape(words[1])
    port = {"net": None, "direction": "INPUT", "use": "SIGNAL"}
    for index, word in enumerate(words[:-1]):
        if words[index - 1] == "+" and word in ("NET", "DIRECTION", "USE"):
            port[word.lower()] = unescape(words[index + 1])
    design.ports[name] = port


def cell_kind(master):
    """Function, drive and threshold voltage of a kit cell's name."""
    match = re.match(r"^([A-Z][A-Z0-9]*?)(x\w+)_ASAP7_75t_(R|L|SL)$", master)
    if not match:
        return master, "", ""
    return match.group(1), match.group(2), THRESHOLDS[match.group(3)]


def core_box(design, lef_sites):
    """Bounding box of the rows, in microns, as the floorplan check takes it."""
    heights = []
    for row in design.rows:
        if row["site"] not in lef_sites:
            raise InputError("the LEFs have no site %s" % row["site"])
        heights.append(lef_sites[row["site"]][1])
    left = min(row["x"] for row in design.rows) / design.units
    right = max(row["x_end"] for row in design.rows) / design.units
    bottom = min(row["y"] for row in design.rows) / design.units
    top = max(row["y"] / design.units + height for row, height in zip(design.rows, heights))
    return left, bottom, right, top


def cell_area(design, lef, names):
    """Area of the named cells, and the masters the LEFs lack."""
    area, unknown = 0.0, set()
    for name in names:
        master = design.components[name]["master"]
        if master not in lef:
            unknown.add(master)
            continue
        width, height = lef[master]["size"]
        area += width * height
    return area, unknown


def find_spares(design, plan):
    """Spare cells and ties by cluster, and names with the prefix that break the naming."""
    clusters, misnamed = {}, []
    for name in design.components:
        if not name.startswith(plan.prefix):
            continue
        match = plan.name.match(name)
        if not match:
            misnamed.append(name)
            continue
        cluster = clusters.setdefault(int(match.group(1)), {"ties": [], "cells": {}})
        if match.group(2).startswith("tie"):
            cluster["ties"].append(name)
        else:
            cluster["cells"][int(match.group(2))] = name
    for cluster in clusters.values():
        cluster["ties"].sort()
    return clusters, sorted(misnamed)


def tie_of(design, lef, name):
    """The tie cell that holds a cell's inputs, if exactly one does."""
    master = lef.get(design.components[name]["master"], {"pins": {}})
    ties = set()
    for pin, info in master["pins"].items():
        if info["direction"] != "INPUT" or info["use"] not in ("SIGNAL", "CLOCK"):
            continue
        for net in design.pin_nets.get((name, pin), []):
            for inst, other in design.nets[net]["pins"]:
                other_master = design.components.get(inst, {}).get("master", "")
                if lef.get(other_master, {}).get("class", "").startswith("CORE TIE"):
                    ties.add(inst)
    return ties.pop() if len(ties) == 1 else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--gates", help="scan_out gates (bit:NAND2:INVx1), in place of the settings' SCAN_OUT_GATES")
    parser.add_argument("--chains", help="chains file of the scan enable hold stage")
    args = parser.parse_args()

    # Read the plan, the kit and the design
    print("spare_map: reading %s" % args.def_file)
    try:
        settings = read_settings(args.settings)
        plan = Plan(settings)
        uses = read_uses(settings.get("SCAN_OUT_GATES", "") if args.gates is None else args.gates)
        chained = chain_uses(read_chains(args.chains)) if args.chains else {}
        lefs = args.lef or default_lefs(settings)
        lef, sites = read_lef(lefs)
        design = read_def(args.def_file)
        left, bottom, right, top = core_box(design, sites)
    except (OSError, InputError) as error:
        print("spare_map: FAIL %s" % error)
        sys.exit(1)
    clusters, misnamed = find_spares(design, plan)
    if misnamed:
        print("spare_map: FAIL %d cells named %s* break the naming %sCC_NN or %sCC_tieN, such as %s"
              % (len(misnamed), plan.prefix, plan.prefix, plan.prefix, misnamed[0]))
        sys.exit(1)
    if not clusters:
        print("spare_map: FAIL no cells named %s* in %s" % (plan.prefix, args.def_file))
        sys.exit(1)

    # Check that each spare in SCAN_OUT_GATES or the chains is in the DEF with the cell of its role
    for name, use in sorted(chained.items()):
        if name in uses:
            print("spare_map: FAIL %s of the %s is also in the %s" % (name, use["change"], uses[name]["change"]))
            sys.exit(1)
    uses.update(chained)
    spare_names = {name for cluster in clusters.values() for name in cluster["cells"].values()}
    for name, use in sorted(uses.items()):
        if name not in spare_names:
            print("spare_map: FAIL %s of the %s is no spare of %s" % (name, use["change"], args.def_file))
            sys.exit(1)
        if design.components[name]["master"] not in use["masters"]:
            masters = use["masters"]
            print("spare_map: FAIL %s of the %s is %s, not %s"
                  % (name, use["change"], design.components[name]["master"],
                     " or ".join(filter(None, [", ".join(masters[:-1]), masters[-1]]))))
            sys.exit(1)

    # List the ties and spares, cluster by cluster, with the use of each spare
    rows, ties = [], set()
    for index in sorted(clusters):
        names = clusters[index]["ties"] + [clusters[index]["cells"][number] for number in sorted(clusters[index]["cells"])]
        ties.update(clusters[index]["ties"])
        for name in names:
            component = design.components[name]
            function, drive, vt = cell_kind(component["master"])
            placed = component["x"] is not None
            if name in ties:
                use, connections = "tie", ""
            elif name in uses:
                use = uses[name]["change"]
                connections = " ".join("%s=%s" % (pin, ",".join(nets)) for (inst, pin), nets
                                       in sorted(design.pin_nets.items()) if inst == name)
            else:
                use, connections = "free", ""
            rows.append([name, "%02d" % index, component["master"], function, drive, vt,
                         "%.3f" % component["x"] if placed else "", "%.3f" % component["y"] if placed else "",
                         component["orient"] or "", name if name in ties else tie_of(design, lef, name),
                         use, connections])
    spares = [row for row in rows if row[0] not in ties]

    # Measure the area of every cell that counts toward the utilization
    counted = [name for name, component in design.components.items()
               if not re.match(r"(FILLER|DECAP)", component["master"])]
    total, unknown = cell_area(design, lef, counted)
    if unknown:
        print("spare_map: FAIL the LEFs lack %s" % ", ".join(sorted(unknown)))
        sys.exit(1)
    spare_area, _ = cell_area(design, lef, [row[0] for row in spares])
    tie_area, _ = cell_area(design, lef, [row[0] for row in rows if row[0] in ties])
    core = (right - left) * (top - bottom)

    # Write the map
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w", newline="") as out:
        out.write("# Spare-cell map of %s, generated by scripts/spare_map.py from %s; do not edit\n"
                  % (os.path.basename(args.def_file).rsplit(".", 1)[0], args.def_file))
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["name", "cluster", "master", "function", "drive", "vt", "x_um", "y_um", "orientation", "tie",
                         "use", "connections"])
        writer.writerows(rows)

    # Summarize by function, area and utilization
    functions = {}
    for row in spares:
        functions.setdefault(row[3], {}).setdefault(row[4], 0)
        functions[row[3]][row[4]] += 1
    print("spare_map: %d clusters, %d spares and %d ties" % (len(clusters), len(spares), len(rows) - len(spares)))
    print("spare_map: spares by function: " + ", ".join(
        "%s %d%s" % (function, sum(drives.values()),
                     " (%s)" % " ".join("%s %d" % item for item in sorted(drives.items())) if len(drives) > 1 else "")
        for function, drives in sorted(functions.items())))
    used = [row for row in spares if row[10] != "free"]
    print("spare_map: %d spares used by release changes, %d free" % (len(used), len(spares) - len(used)))
    for row in used:
        print("spare_map: %s %s, %s" % (row[0], row[10], row[11]))
    print("spare_map: spare area %.2f um2, ties %.2f um2" % (spare_area, tie_area))
    print("spare_map: utilization %.2f%% without spares and ties, %.2f%% with them "
          "(cells, taps and memories over the %.2f x %.2f um core)"
          % (100.0 * (total - spare_area - tie_area) / core, 100.0 * total / core, right - left, top - bottom))
    print("spare_map: wrote %s" % args.out)

if __name__ == "__main__":
    main()
