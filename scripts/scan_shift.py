#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

CHAINS = 16
KIT = "build/kit/asap7"

ICG_MODEL = """module {name} (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def run(command, log, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        with open(log) as handle:
            sys.stdout.write("".join(handle.readlines()[-20:]))
        sys.exit(f"scan_shift: FAIL {command[0]} stopped, see {log}")


# The stitching step logs each chain as it builds it.
def chain_lengths(log):
    if not os.path.exists(log):
        sys.exit(f"scan_shift: FAIL no stitching log {log}")
    lengths = {}
    with open(log) as handle:
        for line in handle:
            match = re.search(r"FLW-0945\] scan: chain (\d+) in (\S+), (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(3))
    missing = [chain for chain in range(CHAINS) if chain not in lengths]
    if missing:
        sys.exit(f"scan_shift: FAIL {log} gives no length for chains {missing}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--log", required=True, help="log of the step that stitched the chains")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    started = time.time()

    lengths = chain_lengths(args.log)
    with open("design.json") as handle:
        models = [f"tb/models/{name}.sv" for name in json.load(handle)["macros"]]

    # CELL MODELS
    # Functions come from the Liberty of every Vt. Yosys leaves out the clock gates, whose
    # state table it cannot read, so each one the netlist uses gets a latch model here.
    libraries = sorted(glob.glob(f"{KIT}/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_*.lib*"))
    libraries = [name for name in libraries if "SRAM" not in name]
    if not libraries:
        sys.exit(f"scan_shift: FAIL no Liberty in {KIT}")
    cells = f"{args.work}/cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {cells}"],
        f"{args.work}/yosys.log", env=dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp")))
    with open(args.netlist) as handle:
        gates = sorted(set(re.findall(r"^\s*(ICGx\w+)\s", handle.read(), re.MULTILINE)))
    clock_gates = f"{args.work}/clock_gates.v"
    with open(clock_gates, "w") as handle:
        handle.write("".join(ICG_MODEL.format(name=name) for name in gates))

    # BUILD
    objects = f"{args.work}/obj"
    optimize = "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
    run(["verilator", "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
         "--top-module", "scan_shift_tb", "-Mdir", objects, "-MAKEFLAGS", optimize,
         "scripts/scan_shift_tb.sv", args.netlist, cells, clock_gates, *models],
        f"{args.work}/verilator.log")
    built = time.time()

    # SHIFT
    # Every flop starts from a random value, so a chain that is cut or shorter than logged
    # shows stale bits at its output.
    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    result = subprocess.run([f"{objects}/Vscan_shift_tb", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}",
                             *plusargs], capture_output=True, text=True)
    with open(f"{args.work}/shift.log", "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("scan_shift:")]
    print("\n".join(lines))
    print(f"scan_shift: built in {built - started:.0f} s, ran in {time.time() - built:.0f} s")
    if result.returncode != 0 or not lines or not lines[-1].startswith("scan_shift: PASS"):
        sys.exit(1)


if __name__ == "__main__":
    main()
