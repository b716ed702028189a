#!/usr/bin/env python3
"""Four-state reset simulation of the RTL"""

import argparse
import glob
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

from scan_shift_sim import Netlist, fill_models, kit_models

# A flop that a reset sets: a synchronous-reset cell of synthesis, or a stage
# of a reset synchronizer, whose input is the reset itself
RESET_CELL = re.compile(r"\$_SDFF")
RESET_SYNCHRONIZER = re.compile(r"^u_(core|reg)_rst_sync\.sync_stage\d")


def fail(message):
    print(f"reset xcheck: {message}")
    print("RESET XCHECK FAIL")
    sys.exit(1)



def source_root(files):
    """The folder that holds rtl/: the checkout, or the patched copy of the sources that design.json names."""
    folders = {os.path.dirname(os.path.dirname(path)) for path in files}
    if len(folders) != 1:
        fail(f"the design's files lie in more than one source folder: {', '.join(sorted(folders))}")
    return folders.pop()

def netlist_sources(work, netlist, platform):
    """A netlist with the kit's cell models and the memory models."""
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    try:
        models = kit_models(platform, work)
    except OSError as error:
        fail(str(error))
    models += sorted(glob.glob("model/macros/*.sv"))

    # Give the netlist's fill and tap cells empty modules where the kit has none
    defined = set()
    for path in models:
        defined.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    used = set(re.findall(r"^\s*((?:FILLER|TAPCELL|DECAP)\w*)\s+\w+\s*\(", open(netlist).read(), re.M))
    os.makedirs(work, exist_ok=True)
    path, physical = fill_models(sorted(used - defined), work)
    if path:
        models.append(path)
        print(f"reset xcheck: {len(physical)} fill and tap cell types modelled as empty modules")
    return [os.path.abspath(path) for path in models + [netlist, "tb/xcheck/reset_xcheck_tb.sv"]]


def scan_tails(path, chains):
    """Trace each scan output back to its chain's last flop and judge it by that flop."""
    netlist = Netlist(path)
    judged = 0
    released = 0
    for chain in range(chains):
        net = netlist.resolve(f"scan_out[{chain}]")
        inverted = 0
        tail = None
        for depth in range(32):
            driver = netlist.drivers.get(net)
            if driver is None:
                fail(f"scan_out[{chain}]: net {net} has no driver")
            instance, pin = driver
            cell = netlist.cells[instance]
            if cell.startswith("SDFH") and pin == "QN":
                tail = instance
                inverted ^= 1
                break
            if cell.startswith("INV"):
                inverted ^= 1
            elif not cell.startswith(("BUF", "HB")):
                fail(f"scan_out[{chain}] comes from {cell} {instance}, not from a scan flop")
            net = netlist.resolve(netlist.pins[instance].get("A", ""))
        if tail is None:
            fail(f"scan_out[{chain}] reaches no flop through 32 buffers")
        polarity = "inverted" if inverted else "true"
        if RESET_SYNCHRONIZER.search(tail):
            judged |= 1 << chain
            if inverted:
                released |= 1 << chain
            verdict = "a reset synchronizer stage, judged"
        elif RESET_CELL.search(tail):
            judged |= 1 << chain
            verdict = "a reset flop, judged"
        else:
            verdict = "no reset, not judged"
        print(f"reset xcheck: scan_out[{chain}] shows {tail} {polarity}: {verdict}")
    return judged, released


def sources(work, patch):
    """The design's files, patched in a scratch copy where a patch is given."""
    design = json.load(open("design.json"))
    files = design["files"]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        fail(f"missing sources: {', '.join(missing)}")
    if patch:
        copy = os.path.join(work, "patched")
        shutil.rmtree(copy, ignore_errors=True)
        for path in files:
            os.makedirs(os.path.join(copy, os.path.dirname(path)), exist_ok=True)
            shutil.copy(path, os.path.join(copy, path))
        print(f"reset xcheck: applying {patch} to a copy in {copy}")
        result = subprocess.run(["patch", "-p1", "-d", os.path.join(copy, source_root(files)), "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        print("\n".join("  " + line for line in result.stdout.splitlines()))
        if result.returncode != 0:
            fail(f"the patch does not apply: {result.stderr.strip()}")
        files = [os.path.join(copy, path) for path in files]
    root = source_root(design["files"])
    models = sorted(glob.glob(os.path.join(root, "model/macros/*.sv"))) + sorted(glob.glob(os.path.join(root, "model/cells/*.sv")))
    return [os.path.abspath(path) for path in files + models + [os.path.join(root, "tb/xcheck/reset_xcheck_tb.sv")]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/check/reset_xcheck")
    parser.add_argument("--patch", help="RTL patch to apply to a scratch copy first")
    parser.add_argument("--netlist", help="simulate this netlist in place of the RTL")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--seeds", default="1,2,3", help="one run a seed: clock phase and reset time")
    parser.add_argument("--cycles", type=int, default=2000, help="core cycles checked after the reset")
    parser.add_argument("--chains", type=int, default=16, help="scan chains, one scan_out bit each")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE", ""),
                        help="four-state simulator command; the file list and top follow it")
    args = parser.parse_args()

    if not args.simulator.strip():
        fail("no simulator command (set SIMULATE)")
    os.makedirs(args.work, exist_ok=True)

    # Write the file list, and pick the scan outputs to judge from the netlist
    file_list = os.path.join(args.work, "files.f")
    judged = 0
    released = 0
    with open(file_list, "w") as out:
        if args.netlist:
            print(f"reset xcheck: netlist {args.netlist} with the kit's cell models")
            files = netlist_sources(args.work, args.netlist, args.platform)
            judged, released = scan_tails(args.netlist, args.chains)
        else:
            print("reset xcheck: RTL of design.json with the memory and clock gate models")
            print("reset xcheck: scan_out not judged, because the RTL ties it to 0 until scan stitching")
            files = sources(args.work, args.patch)
        out.write("\n".join(files) + "\n")

    # Run each seed
    failed = []
    for seed in args.seeds.split(","):
        log_path = os.path.join(args.work, f"seed{seed}.log")
        command = shlex.split(args.simulator) + ["-f", file_list, "--top", "reset_xcheck_tb",
                                                 f"+seed={seed}", f"+cycles={args.cycles}",
                                                 f"+scan_judged={judged:04x}", f"+scan_released={released:04x}"]
        print(f"reset xcheck: seed {seed}, log in {log_path}")
        with open(log_path, "w") as log:
            log.write(" ".join(command) + "\n")
            log.flush()
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        lines = open(log_path).read().splitlines()
        for line in lines:
            if line.startswith(("reset xcheck:", "RESET XCHECK")):
                print("  " + line)
        passed = status == 0 and "RESET XCHECK PASS" in lines
        if not passed:
            if not any(line.startswith("RESET XCHECK") for line in lines):
                print(f"  simulator exit {status}; the log's last lines:")
                print("\n".join("    " + line for line in lines[-10:]))
            failed.append(seed)

    if failed:
        print(f"reset xcheck: seeds {', '.join(failed)} failed")
        print("RESET XCHECK FAIL")
        sys.exit(1)
    print("RESET XCHECK PASS")


if __name__ == "__main__":
    main()
