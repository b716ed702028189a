#!/usr/bin/env python3
"""Clock insertion delay and skew at the port registers of a layout stage"""

import argparse
import os
import shlex
import subprocess
import sys

BEFORE_TREE = ["floorplan", "pdn", "taps", "scan_swap", "global_place", "scan_stitch", "detail_place"]
CORNERS = ["SS", "FF"]


def fail(message):
    print(f"port timing: {message}")
    print("PORT TIMING FAIL")
    sys.exit(1)


def read_result(path):
    periods = {}
    registers = []
    untimed = []
    untimed_ports = []
    for line in open(path):
        words = line.split()
        if words[0] == "period":
            periods[words[1]] = float(words[2])
        elif words[0] == "register":
            registers.append({"clock": words[1], "arrival": float(words[2]), "side": words[3], "name": words[4]})
        elif words[0] == "untimed":
            untimed.append(words[1])
        elif words[0] == "untimed_port":
            untimed_ports.append(words[1])
    return periods, registers, untimed, untimed_ports


def stage_layout(args):
    """The stage's DEF, written from its database where the stage left none."""
    stage_dir = os.path.join(args.build, args.stage)
    def_path = os.path.join(stage_dir, f"{args.design}.def")
    if os.path.isfile(def_path):
        return def_path
    database = os.path.join(stage_dir, f"{args.design}.odb")
    if not os.path.isfile(database):
        fail(f"stage {args.stage} has neither {def_path} nor {database}")
    if not args.layout.strip():
        fail(f"stage {args.stage} has no DEF, and no layout command (LAYOUT) is set to write one")
    def_path = os.path.join(args.work, f"{args.design}.def")
    log_path = os.path.join(args.work, "export_stage.log")
    print(f"port timing: writing {def_path} from {database}")
    environment = dict(os.environ, STAGE_DATABASE=database, STAGE_DEF=def_path)
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(args.layout) + ["scripts/export_stage.tcl"], env=environment,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(def_path):
        fail(f"could not write the DEF (exit {status}, log {log_path})")
    return def_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", default="detail_place")
    parser.add_argument("--design", default=os.environ.get("DESIGN", "coosa_brc"))
    parser.add_argument("--build", default=os.environ.get("BUILD_DIR", "build"))
    parser.add_argument("--work", default="build/check/port_timing")
    parser.add_argument("--clocks", choices=["ideal", "propagated"],
                        help="default: ideal before the clock tree, propagated after it")
    parser.add_argument("--sdc", action="append", default=[], help="extra constraints read after the functional ones")
    parser.add_argument("--ports", default="band* quiet out_data* host_*",
                        help="functional port groups whose registers are checked")
    parser.add_argument("--skew-percent", type=float, default=5.0, help="of the clock period")
    parser.add_argument("--skew-ps", type=float, default=30.0)
    parser.add_argument("--timer", default="openroad -no_splash -exit -threads 2")
    parser.add_argument("--layout", default=os.environ.get("LAYOUT", ""),
                        help="command that reads the flow's database, to write a DEF where a stage has none")
    args = parser.parse_args()

    missing = [name for name in ("PLATFORM_DIR", "MACROS", "FUNC_SDC") if not os.environ.get(name)]
    if missing:
        fail(f"{', '.join(missing)} not set; the flow settings export them under make")
    os.makedirs(args.work, exist_ok=True)
    clocks = args.clocks or ("ideal" if args.stage in BEFORE_TREE else "propagated")
    def_path = stage_layout(args)
    spef_path = os.path.join(args.build, args.stage, f"{args.design}.spef")
    spef_path = spef_path if os.path.isfile(spef_path) else ""
    for path in args.sdc:
        if not os.path.isfile(path):
            fail(f"no constraints file {path}")
    print(f"port timing: stage {args.stage}, {def_path}, {clocks} clocks, "
          f"{'parasitics from ' + spef_path if spef_path else 'parasitics estimated from placement'}")

    # Time both corners side by side, one session each
    runs = {}
    for corner in CORNERS:
        result = os.path.join(args.work, f"{corner}.txt")
        log_path = os.path.join(args.work, f"{corner}.log")
        if os.path.exists(result):
            os.remove(result)
        environment = dict(os.environ, PORT_TIMING_CORNER=corner, PORT_TIMING_CLOCKS=clocks,
                           PORT_TIMING_DEF=def_path, PORT_TIMING_SPEF=spef_path, PORT_TIMING_OUT=result,
                           PORT_TIMING_EXTRA_SDC=" ".join(args.sdc), PORT_TIMING_PORTS=args.ports)
        log = open(log_path, "w")
        print(f"port timing: timing {corner}, log in {log_path}")
        process = subprocess.Popen(shlex.split(args.timer) + ["scripts/check_port_timing.tcl"], env=environment,
                                   stdout=log, stderr=subprocess.STDOUT)
        runs[corner] = (process, log, log_path, result)

    failures = []
    for corner, (process, log, log_path, result) in runs.items():
        status = process.wait()
        log.close()
        if status != 0 or not os.path.isfile(result):
            lines = open(log_path).read().splitlines()
            print(f"port timing: {corner} session failed (exit {status}); the log's last lines:")
            print("\n".join("  " + line for line in lines[-8:]))
            failures.append(f"{corner} did not run")
            continue

        # Judge each clock's port registers against the mean arrival of all its registers
        periods, registers, untimed, untimed_ports = read_result(result)
        print(f"port timing: {corner}: {len(registers)} registers timed, {len(untimed)} with no timed path left out")
        if untimed_ports:
            failures.append(f"{corner}: {len(untimed_ports)} port registers with no timed path, e.g. {untimed_ports[0]}")
        for clock in sorted(periods):
            members = [entry for entry in registers if entry["clock"] == clock]
            ports = [entry for entry in members if entry["side"] != "inner"]
            if not members:
                continue
            mean = sum(entry["arrival"] for entry in members) / len(members)
            bar = max(args.skew_percent / 100.0 * periods[clock], args.skew_ps)
            print(f"port timing: {corner} {clock}: {len(members)} registers, insertion delay "
                  f"mean {mean:.1f} ps, min {min(e['arrival'] for e in members):.1f}, "
                  f"max {max(e['arrival'] for e in members):.1f}")
            if not ports:
                failures.append(f"{corner} {clock}: no port registers found")
                continue
            worst = max(ports, key=lambda entry: abs(entry["arrival"] - mean))
            offset = worst["arrival"] - mean
            port_mean = sum(entry["arrival"] for entry in ports) / len(ports)
            inputs = sum(1 for entry in ports if entry["side"] == "input")
            verdict = "PASS" if abs(offset) <= bar else "FAIL"
            print(f"port timing: {corner} {clock}: {len(ports)} port registers ({inputs} input, "
                  f"{len(ports) - inputs} output), mean {port_mean:.1f} ps, worst {offset:+.1f} ps from the mean "
                  f"at {worst['name']}, bar {bar:.1f} ps (the larger of {args.skew_percent:g}% of "
                  f"{periods[clock]:g} ps and {args.skew_ps:g} ps) {verdict}")
            if verdict == "FAIL":
                beyond = sorted((entry for entry in ports if abs(entry["arrival"] - mean) > bar),
                                key=lambda entry: -abs(entry["arrival"] - mean))
                for entry in beyond[:5]:
                    print(f"port timing:   {entry['name']} ({entry['side']}) at {entry['arrival']:.1f} ps, "
                          f"{entry['arrival'] - mean:+.1f} ps")
                failures.append(f"{corner} {clock}: {len(beyond)} port registers beyond {bar:.1f} ps of the mean")

    for failure in failures:
        print(f"port timing: FAIL {failure}")
    print("PORT TIMING FAIL" if failures else "PORT TIMING PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
