#!/usr/bin/env python3
"""List the register inputs that eqcheck found different

Reads the report of a one-sweep check of two netlists, registers paired by
name (search: points), and writes one 'instance pin' line for each compare
point that differs. Fails unless the sweep decided every point and listed
every difference.
"""

import json
import re
import sys

PINS = {"data": "D"}


def fail(message):
    print(f"eqcheck points: FAIL {message}")
    sys.exit(1)


def main():
    report_path, out_path = sys.argv[1:3]
    report = json.load(open(report_path))
    reasons = [reason for reason in report.get("reasons") or [] if reason.get("code") == "points-left"]
    if report.get("verdict") != "INCONCLUSIVE" or len(reasons) != 1:
        fail(f"verdict {report.get('verdict')} without one list of points left: {report.get('why')}")
    reason = reasons[0]
    counts = re.search(r"(\d+) compare points? seems? to differ and (\d+) (?:is|are) not decided", reason.get("detail", ""))
    if not counts:
        fail(f"can't read '{reason.get('detail')}'")
    differing, undecided = int(counts.group(1)), int(counts.group(2))
    if undecided:
        fail(f"{undecided} points not decided")
    objects = reason.get("objects") or []
    if len(objects) != differing or reason.get("objects_count") != differing:
        fail(f"{len(objects)} points listed of {differing}")
    points = []
    for item in objects:
        kind, _, point = item.partition(" ")
        if kind != "differs":
            fail(f"point '{item}' is not one that differs")
        name, pin = point.rsplit(":", 1)
        if pin not in PINS:
            fail(f"point kind '{pin}' of {name}")
        points.append(f"{name} {PINS[pin]}")
    with open(out_path, "w") as out:
        out.write("# register inputs that differ, from the equivalence check's sweep\n")
        for point in points:
            out.write(point + "\n")
    print(f"eqcheck points: {len(points)} register inputs differ, every other point is decided")


if __name__ == "__main__":
    main()
