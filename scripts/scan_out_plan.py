#!/usr/bin/env python3
# Coosa-BRC scan_out gate plan

import argparse
import re
import sys
from collections import Counter

from spare_map import InputError, Plan, find_spares, read_def, read_settings

NAND = "NAND2x1_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"


def pin_places(path, units):
    """Place of each port's pin, in um, from the DEF's PINS section."""
    text = open(path).read()
    start, end = text.find("\nPINS "), text.find("\nEND PINS")
    if start < 0 or end < 0:
        raise InputError("%s has no PINS section" % path)
    places = {}
    for match in re.finditer(r"- (\S+) \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[start:end], re.S):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description="Choose the spare NAND2 and inverter of each scan_out bit")
    parser.add_argument("--def", dest="def_path", required=True, help="release 1.2's final DEF")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        plan = Plan(settings)
        design = read_def(args.def_path)
        pins = pin_places(args.def_path, design.units)
    except InputError as error:
        print("scan_out_plan: FAIL %s" % error)
        return 1

    # Place of every spare, and each cluster's centre
    clusters, _ = find_spares(design, plan)
    if not clusters:
        print("scan_out_plan: FAIL no spares named %s* in %s" % (plan.prefix, args.def_path))
        return 1
    place = {name: (component["x"], component["y"]) for name, component in design.components.items()}
    centres = {}
    for index, cluster in clusters.items():
        cells = [place[name] for name in cluster["cells"].values()]
        centres[index] = (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))

    # Follow each scan_out port back to its port buffer and the chain's tail
    chosen = set()
    rows = []
    for bit in range(args.chains):
        port = "scan_out[%d]" % bit
        net = design.ports.get(port, {}).get("net")
        drivers = [term for term in design.nets.get(net, {"pins": []})["pins"] if term[0] != "PIN"]
        if len(drivers) != 1:
            print("scan_out_plan: FAIL %s has %d drivers, not one port buffer" % (port, len(drivers)))
            return 1
        buffer = drivers[0][0]
        tail = None
        while tail is None:
            if not re.match(r"^(BUF|HB)", design.components[buffer]["master"]):
                break
            tail_net = design.pin_nets[(buffer, "A")][0]
            sources = [term for term in design.nets[tail_net]["pins"] if term[1] in ("QN", "Q", "Y")]
            if len(sources) != 1:
                break
            if sources[0][1] == "Y":
                buffer = sources[0][0]
            else:
                tail = sources[0][0]
        if tail is None:
            print("scan_out_plan: FAIL %s is not driven through buffers from a flop" % port)
            return 1

        # Take the cluster nearest the port buffer, then its free NAND2
        # nearest the buffer and its free inverter nearest that NAND2
        here = place[buffer]
        for index in sorted(centres, key=lambda index: (distance(centres[index], here), index)):
            cells = clusters[index]["cells"].values()
            nands = [name for name in cells if design.components[name]["master"] == NAND and name not in chosen]
            inverters = [name for name in cells if design.components[name]["master"] == INVERTER and name not in chosen]
            if nands and inverters:
                break
        else:
            print("scan_out_plan: FAIL no cluster has a free NAND2 and inverter for %s" % port)
            return 1
        nand = min(nands, key=lambda name: (distance(place[name], here), name))
        inverter = min(inverters, key=lambda name: (distance(place[name], place[nand]), name))
        chosen.update((nand, inverter))
        rows.append((bit, index, nand, inverter, buffer, tail, distance(place[nand], pins[port]),
                     distance(place[nand], place[tail]), distance(place[nand], here)))

    # Print the plan and the free spares left
    print("scan_out_plan: bit, cluster, NAND2, INVx1, port buffer, chain tail, NAND2 to pin, to tail, to buffer (um)")
    for bit, index, nand, inverter, buffer, tail, to_pin, to_tail, to_buffer in rows:
        print("scan_out_plan: %2d %02d %s %s %s %s %.1f %.1f %.1f" % (bit, index, nand, inverter, buffer, tail,
                                                                     to_pin, to_tail, to_buffer))
    free = Counter(design.components[name]["master"] for cluster in clusters.values()
                   for name in cluster["cells"].values() if name not in chosen)
    print("scan_out_plan: free afterwards: " + ", ".join("%d %s" % (count, master)
                                                        for master, count in sorted(free.items())))
    print("scan_out_plan: SCAN_OUT_GATES = " + " ".join("%d:%s:%s" % (row[0], row[2], row[3]) for row in rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
