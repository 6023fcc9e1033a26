#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

CONTROL_OUTPUTS = ["s_axis_tready", "m_axis_tvalid", "pready", "pslverr", "irq", "scan_out"]
RESETS = ["rst_n", "fb_rst_n", "presetn"]
KIT = "build/kit/asap7"


def run(command, log, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        with open(log) as handle:
            sys.stdout.write("".join(handle.readlines()[-20:]))
        sys.exit(f"four_state: FAIL {command[0]} stopped, see {log}")


def read_names(path):
    with open(path) as handle:
        return [line.strip().split("/", 1)[1] for line in handle if "/" in line]


# A split net is named WIRE<BIT>, a one-bit net keeps its own name
def bit_reference(name):
    match = re.fullmatch(r"(.*)<(\d+)>", name)
    if match:
        return match.group(1), f"dut.\\{match.group(1)} [{match.group(2)}]"
    return name, f"dut.\\{name} "


def main():
    parser = argparse.ArgumentParser(description="Four-state reset run of the RTL in Icarus")
    parser.add_argument("--work", default="build/checks/four_state")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    started = time.time()

    with open("design.json") as handle:
        design = json.load(handle)
    models = [f"tb/models/{name}.sv" for name in design["macros"]]
    sequential = sorted(glob.glob(f"{KIT}/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_*.lib*"))
    if not sequential:
        sys.exit(f"four_state: FAIL no sequential Liberty in {KIT}")
    simple = sorted(glob.glob(f"{KIT}/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_*.lib*"))
    if not simple:
        sys.exit(f"four_state: FAIL no Liberty of the tie cells in {KIT}")

    # CONVERSION AND REGISTER LISTS
    # Icarus cannot read every construct of the RTL, so Yosys elaborates it into plain Verilog.
    # A register bit counts as reset when its next value is a constant while every reset pin
    # is asserted through the test-mode bypass.
    work = args.work
    control = " ".join(f"o:{port}" for port in CONTROL_OUTPUTS)
    script = f"""
read_liberty -lib {sequential[0]}
read_liberty -lib {simple[0]}
read_slang {' '.join(design['files'] + models)} --top {design['top']}
hierarchy -top {design['top']}
proc
opt_clean
write_verilog -noattr {work}/{design['top']}.v

select -set registers t:$dff t:$adff t:$aldff %u %u %x:+[Q] w:* %i
tee -q -o {work}/cone.txt select -list {control} %u %u %u %u %u %ci* @registers %i

# Kept registers are neither merged nor dropped by the optimization below.
setattr -set keep 1 @registers t:$dff t:$adff t:$aldff %u %u %u
delete -port {' '.join(f'i:{port}' for port in RESETS)} i:test_mode
{chr(10).join(f"connect -set {port} 1'b0" for port in RESETS)}
connect -set test_mode 1'b1
opt -noff -mux_bool -fine
simplemap t:$dff t:$adff t:$aldff
splitnets -format <> t:$_*DFF* %x:+[Q] w:* %i
tee -q -o {work}/bits.txt select -list t:$_*DFF* %x:+[Q] w:* %i
tee -q -o {work}/free_bits.txt select -list t:$_*DFF* %x:+[D] w:* %i %co:+[D] t:$_*DFF* %i %x:+[Q] w:* %i
"""
    with open(f"{work}/convert.ys", "w") as handle:
        handle.write(script)
    run(["yosys", "-q", "-s", f"{work}/convert.ys"], f"{work}/yosys.log",
        env=dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp")))

    cone = set(read_names(f"{work}/cone.txt"))
    free = set(read_names(f"{work}/free_bits.txt"))
    checked = []
    for name in read_names(f"{work}/bits.txt"):
        wire, reference = bit_reference(name)
        if wire in cone and name not in free:
            checked.append((name.replace("<", "[").replace(">", "]"), reference))
    if not checked:
        sys.exit("four_state: FAIL no reset register found behind the control outputs")
    print(f"four_state: {len(cone)} registers behind the control outputs, {len(checked)} reset bits checked")

    with open(f"{work}/four_state_registers.svh", "w") as handle:
        handle.write("task automatic check_registers();\n")
        for name, reference in checked:
            handle.write(f'  register_known("{name}", $isunknown({reference}));\n')
        handle.write("endtask\n")

    # SIMULATION
    run(["iverilog", "-g2012", "-I", work, "-o", f"{work}/four_state.vvp", "-s", "four_state_tb",
         "scripts/four_state_tb.sv", f"{work}/{design['top']}.v", "scripts/kit_cells.v"],
        f"{work}/iverilog.log")
    result = subprocess.run(["vvp", "-n", f"{work}/four_state.vvp"], capture_output=True, text=True)
    with open(f"{work}/vvp.log", "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("four_state:")]
    print("\n".join(lines))
    print(f"four_state: {time.time() - started:.0f} s")
    if result.returncode != 0 or not lines or not lines[-1].startswith("four_state: PASS"):
        sys.exit(1)


if __name__ == "__main__":
    main()
