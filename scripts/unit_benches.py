#!/usr/bin/env python3
"""Unit testbenches"""
import argparse
import glob
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

BENCHES = ["brc_fir_band_tb", "brc_coef_synth_tb", "brc_reg_bridge_tb", "brc_engine_tb", "coosa_brc_smoke_tb"]


def fail(message):
    print(f"unit benches: {message}")
    print("UNIT BENCHES FAIL")
    sys.exit(1)



def source_root(files):
    """The folder that holds rtl/: the checkout, or the patched copy of the sources that design.json names."""
    folders = {os.path.dirname(os.path.dirname(path)) for path in files}
    if len(folders) != 1:
        fail(f"the design's files lie in more than one source folder: {', '.join(sorted(folders))}")
    return folders.pop()

def rtl_files(work, patch):
    files = json.load(open("design.json"))["files"]
    if not patch:
        return files

    # Patch a scratch copy, never the RTL itself
    copy = os.path.join(work, "patched")
    shutil.rmtree(copy, ignore_errors=True)
    for path in files:
        os.makedirs(os.path.join(copy, os.path.dirname(path)), exist_ok=True)
        shutil.copy(path, os.path.join(copy, path))
    print(f"unit benches: applying {patch} to a copy in {copy}")
    result = subprocess.run(["patch", "-p1", "-d", os.path.join(copy, source_root(files)), "-i", os.path.abspath(patch)], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"the patch does not apply: {result.stderr.strip() or result.stdout.strip()}")
    return [os.path.join(copy, path) for path in files]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/check/unit")
    parser.add_argument("--taps", type=int, required=True, help="TAPS of the benches that take it")
    parser.add_argument("--patch", help="RTL patch to apply to a scratch copy first")
    parser.add_argument("--benches", default=",".join(BENCHES))
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE", ""),
                        help="simulator command; the file list and top follow it")
    args = parser.parse_args()

    if not args.simulator.strip():
        fail("no simulator command (set SIMULATE)")
    os.makedirs(args.work, exist_ok=True)
    rtl = rtl_files(args.work, args.patch)

    # Models and benches come from the same source folder as the RTL
    root = source_root(json.load(open("design.json"))["files"])
    models = (sorted(glob.glob(os.path.join(root, "model/macros/*.sv"))) + sorted(glob.glob(os.path.join(root, "model/cells/*.sv")))
              + [os.path.join(root, "model/brc_model.sv")])
    print(f"unit benches: sources from {root or 'the checkout'}")

    failed = []
    for bench in args.benches.split(","):
        source = os.path.join(root, f"tb/unit/{bench}.sv")
        if not os.path.exists(source):
            fail(f"no bench {source}")
        file_list = os.path.join(args.work, f"{bench}.f")
        with open(file_list, "w") as out:
            out.write("\n".join(os.path.abspath(path) for path in rtl + models + [source]) + "\n")

        # Give TAPS only to the benches that have the parameter
        command = shlex.split(args.simulator) + ["-f", file_list, "--top", bench]
        if re.search(r"parameter\s+int\s+TAPS\b", open(source).read()):
            command += ["-G", f"TAPS={args.taps}"]
        log_path = os.path.join(args.work, f"{bench}.log")
        print(f"unit benches: {bench}, log in {log_path}")
        with open(log_path, "w") as log:
            log.write(" ".join(command) + "\n")
            log.flush()
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode

        # Pass only on exit 0, a last line that ends in PASS and no FAIL line
        lines = [line for line in open(log_path).read().splitlines()[1:] if line.strip()]
        failures = [line for line in lines if re.search(r"\bFAIL\b|%Error|\berror:", line)]
        passed = status == 0 and bool(lines) and lines[-1].rstrip().endswith("PASS") and not failures
        for line in (failures or lines)[-3:]:
            print("  " + line)
        print(f"  {bench}: exit {status}, {'PASS' if passed else 'FAIL'}")
        if not passed:
            failed.append(bench)

    if failed:
        print(f"unit benches: {', '.join(failed)} failed")
        print("UNIT BENCHES FAIL")
        sys.exit(1)
    print("UNIT BENCHES PASS")


if __name__ == "__main__":
    main()
