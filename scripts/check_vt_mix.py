#!/usr/bin/env python3
"""Threshold voltage mix of a netlist or DEF"""

import argparse
import re
import sys

THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
EXCLUDED = [
    ("tap", re.compile(r"^TAPCELL")),
    ("fill", re.compile(r"^FILLER")),
    ("decap", re.compile(r"^DECAP")),
    ("macro", re.compile(r"^fake(ram|regfile)")),
]


def def_masters(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def netlist_masters(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    masters = []
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
    for match in re.finditer(r"(?:^|;)\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w\[\]]*)\s*\(",
                             text, re.S):
        if match.group(1) not in keywords:
            masters.append(match.group(1))
    if "module" not in text:
        raise ValueError("no module")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--slvt-max", type=float, default=35.0, help="percent of cells")
    parser.add_argument("--rvt-min", type=float, default=30.0, help="percent of cells")
    args = parser.parse_args()

    # Read the cells
    print(f"vt mix: reading {args.design}")
    try:
        masters = def_masters(args.design) if args.design.endswith(".def") else netlist_masters(args.design)
    except (OSError, ValueError) as error:
        print(f"vt mix: cannot read {args.design}: {error}")
        print("VT MIX FAIL")
        sys.exit(1)

    # Sort them by threshold
    counts = {name: 0 for name in THRESHOLDS.values()}
    excluded = {kind: 0 for kind, _ in EXCLUDED}
    unknown = {}
    for master in masters:
        kind = next((kind for kind, pattern in EXCLUDED if pattern.match(master)), None)
        if kind:
            excluded[kind] += 1
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if match:
            counts[THRESHOLDS[match.group(1)]] += 1
        else:
            unknown[master] = unknown.get(master, 0) + 1

    # Report
    total = sum(counts.values())
    print(f"vt mix: {len(masters)} instances, {total} counted")
    print("vt mix: excluded " + ", ".join(f"{count} {kind}" for kind, count in excluded.items()))
    for name, count in counts.items():
        share = 100.0 * count / total if total else 0.0
        print(f"vt mix: {name:5s} {count:7d} cells {share:6.2f} %")

    # Judge against the specification's mix
    failures = []
    if total == 0:
        failures.append("no standard cells counted")
    if unknown:
        failures.append("cells of no known threshold: " +
                        ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items())))
    if total:
        slvt = 100.0 * counts["SLVT"] / total
        rvt = 100.0 * counts["RVT"] / total
        if slvt > args.slvt_max:
            failures.append(f"SLVT {slvt:.2f} % over the cap of {args.slvt_max:g} %")
        if rvt < args.rvt_min:
            failures.append(f"RVT {rvt:.2f} % under the floor of {args.rvt_min:g} %")
    for failure in failures:
        print(f"vt mix: FAIL {failure}")
    print("VT MIX FAIL" if failures else
          f"VT MIX PASS: SLVT at most {args.slvt_max:g} %, RVT at least {args.rvt_min:g} %")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
