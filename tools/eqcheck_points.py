#!/usr/bin/env python3
"""List the register inputs that eqcheck found different

Reads the report of a register-by-register check of two netlists and writes
one 'instance pin' line for each compare point that differs. Fails unless
every point was decided and every difference is listed.
"""

import json
import sys

PINS = {"data": "D"}


def main():
    report_path, out_path = sys.argv[1:3]
    report = json.load(open(report_path))
    verdict = report.get("verdict")
    diagnosis = report.get("diagnosis") or {}
    comparison = report.get("comparison") or {}
    if verdict != "NOT-EQUIVALENT":
        print(f"eqcheck points: FAIL verdict {verdict}, not NOT-EQUIVALENT")
        sys.exit(1)
    if diagnosis.get("undecided", 1) != 0:
        print(f"eqcheck points: FAIL {diagnosis.get('undecided')} points undecided")
        sys.exit(1)
    differences = comparison.get("differences") or []
    if comparison.get("differences_truncated") or len(differences) != diagnosis.get("failing_found"):
        print(f"eqcheck points: FAIL {len(differences)} differences listed of {diagnosis.get('failing_found')}")
        sys.exit(1)
    points = []
    for difference in differences:
        if difference["golden"] != difference["candidate"]:
            print(f"eqcheck points: FAIL points paired by behaviour: {difference['golden']}, {difference['candidate']}")
            sys.exit(1)
        name, kind = difference["golden"].rsplit(":", 1)
        if kind not in PINS:
            print(f"eqcheck points: FAIL point kind '{kind}' of {name}")
            sys.exit(1)
        points.append(f"{name} {PINS[kind]}")
    with open(out_path, "w") as out:
        out.write("# register inputs that differ, from the equivalence check's report\n")
        for point in points:
            out.write(point + "\n")
    print(f"eqcheck points: {len(points)} register inputs differ")


if __name__ == "__main__":
    main()
