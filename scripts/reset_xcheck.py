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

from scan_shift_sim import Netlist, enable_gate, fill_models, kit_models

# Count the cycles after the reset in which each scan_out bit is not 0. The
# monitor is bound into the testbench, which judges the other outputs.
SCAN_ZERO_MONITOR = """// Coosa-BRC scan_out at zero after the reset

module reset_xcheck_scan_zero (
  input logic        clock,
  input logic        checking,
  input logic [15:0] scan_out
);

  int cycles;
  int high [16];
  int unknown [16];

  always @(negedge clock) begin
    if (checking) begin
      cycles++;
      for (int index = 0; index < 16; index++) begin
        if (scan_out[index] === 1'b1) high[index]++;
        else if (scan_out[index] !== 1'b0) unknown[index]++;
      end
    end
  end

  final begin
    int bad;
    bad = 0;
    for (int index = 0; index < 16; index++) begin
      if (unknown[index] > 0) $display("reset xcheck: scan_out[%0d] unknown in %0d of %0d cycles after the reset",
                                       index, unknown[index], cycles);
      if (high[index] > 0) $display("reset xcheck: scan_out[%0d] high in %0d of %0d cycles after the reset",
                                    index, high[index], cycles);
      if (unknown[index] > 0 || high[index] > 0) bad++;
    end
    if (cycles > 0 && bad == 0) $display("reset xcheck: scan_out zero in all %0d cycles after the reset", cycles);
    else $display("reset xcheck: scan_out not zero after the reset: %0d of 16 bits in %0d cycles", bad, cycles);
  end

endmodule

bind reset_xcheck_tb reset_xcheck_scan_zero scan_zero (.clock(core_clk), .checking(reset_done), .scan_out(scan_out));
"""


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


def scan_paths(path, chains):
    """Name what drives each scan output: a NAND2 that gates the chain with scan_en, or the chain alone."""
    netlist = Netlist(path)
    for chain in range(chains):
        net = netlist.resolve(f"scan_out[{chain}]")
        gate = None
        tail = None
        for depth in range(32):
            driver = netlist.drivers.get(net)
            if driver is None:
                fail(f"scan_out[{chain}]: net {net} has no driver")
            instance, pin = driver
            cell = netlist.cells[instance]
            if cell.startswith("SDFH") and pin == "QN":
                tail = instance
                break
            if cell.startswith("NAND2") and gate is None:
                data, problem = enable_gate(netlist, instance)
                gate = f"{instance}, which {problem}" if problem else f"{instance} with scan_en"
                if problem:
                    break
                net = data
                continue
            if not cell.startswith(("BUF", "HB", "INV")):
                gate = gate or f"{cell} {instance}, not a NAND2"
                break
            net = netlist.resolve(netlist.pins[instance].get("A", ""))
        source = f"flop {tail}" if tail else "no flop through 32 cells"
        print(f"reset xcheck: scan_out[{chain}] from {source}, gated by {gate or 'nothing'}")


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

    # Write the file list, with the scan_out monitor on a netlist
    file_list = os.path.join(args.work, "files.f")
    judged = 0
    with open(file_list, "w") as out:
        if args.netlist:
            print(f"reset xcheck: netlist {args.netlist} with the kit's cell models")
            if args.chains != 16:
                fail(f"the scan_out monitor has 16 bits, not {args.chains}")
            files = netlist_sources(args.work, args.netlist, args.platform)
            monitor = os.path.abspath(os.path.join(args.work, "scan_zero.sv"))
            with open(monitor, "w") as source:
                source.write(SCAN_ZERO_MONITOR)
            files.append(monitor)
            print("reset xcheck: every scan_out bit must be 0 with scan_en low, from the release of the reset to the end")
            scan_paths(args.netlist, args.chains)
            judged = (1 << args.chains) - 1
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
                                                 f"+scan_judged={judged:04x}", "+scan_released=0000"]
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
        if args.netlist and not any(line.startswith("reset xcheck: scan_out zero in all ") for line in lines):
            passed = False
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
