#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from check_views import CLOCK_TO_OUTPUT

DERATE = re.compile(r"^set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)\s*$")


def read_measured(path):
    constraints = {}
    delays = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "constraint":
            _, pin, related, kind, edge, value = words
            constraints[(pin, related, kind, edge)] = float(value)
        elif words[0] == "delay":
            _, pin, related, side, edge, load, arrival, slew = words
            delays.setdefault((pin, related, side, edge), {})[float(load)] = (float(arrival), float(slew))
    return constraints, delays


def clock_tree_derates(sdc):
    # The clock tree holds buffers and wires only, so its latency scales with the block-wide
    # factors. Those must be the same for cells and nets.
    factors = {}
    for line in sdc.read_text().splitlines():
        match = DERATE.match(line.strip())
        if match:
            factors[(match.group(1), match.group(2))] = float(match.group(3))
    derates = {}
    for side in ("early", "late"):
        cell = factors.get((side, "cell"), 1.0)
        net = factors.get((side, "net"), 1.0)
        if cell != net:
            raise ValueError(f"{sdc}: {side} cell derate {cell} and net derate {net} differ")
        derates[side] = cell
    return {"min_clock_tree_path": derates["early"], "max_clock_tree_path": derates["late"]}


def values_line(line, values):
    indent = line[:len(line) - len(line.lstrip())]
    return indent + 'values("' + ",".join(f"{value:.5f}" for value in values) + '");'


def rewrite(raw, constraints, delays, side, tree_derates, comment):
    out = []
    pin = related = kind = table = None
    index = None
    missing = []
    used = set()
    for line in raw.read_text().splitlines():
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)', stripped)
        if match:
            pin = match.group(1)
        if stripped == "timing() {":
            related = kind = None
        match = re.match(r'related_pin\s*:\s*"([^"]+)"', stripped)
        if match:
            related = match.group(1)
        match = re.match(r"timing_type\s*:\s*(\w+)", stripped)
        if match:
            kind = match.group(1)
        match = re.match(r"(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(", stripped)
        if match:
            table = match.group(1)
        match = re.match(r'index_1\("([^"]+)"\)', stripped)
        if match and table:
            index = [float(value) for value in match.group(1).split(",")]
        if stripped.startswith("comment") and comment:
            line = line[:line.index(":") + 1] + f' "{comment}";'
        if stripped.startswith("values(") and table:
            old = [float(value) for value in stripped[len('values("'):-len('");')].split(",")]
            edge = "rise" if "rise" in table else "fall"
            if kind in ("setup_rising", "hold_rising"):
                key = (pin, related, kind, edge)
                if key in constraints:
                    line = values_line(line, [constraints[key]])
                    used.add(key)
                else:
                    missing.append(f"{kind} {edge} of {pin} to {related}")
            elif kind == "rising_edge":
                key = (pin, related, side, edge)
                column = 0 if table.startswith("cell") else 1
                points = delays.get(key, {})
                if index and all(load in points for load in index):
                    line = values_line(line, [points[load][column] for load in index])
                else:
                    missing.append(f"{table} of {pin} from {related}")
            elif kind in tree_derates:
                line = values_line(line, [value * tree_derates[kind] for value in old])
            table = None
            index = None
        out.append(line)
    return "\n".join(out) + "\n", missing, set(constraints) - used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", type=Path, required=True)
    parser.add_argument("--measured", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--corner", choices=sorted(CLOCK_TO_OUTPUT), required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    side = CLOCK_TO_OUTPUT[args.corner]
    constraints, delays = read_measured(args.measured)
    arrival = "late" if side == "max" else "early"
    comment = f"func mode, derated, clock-to-output is the {arrival} arrival"
    text, missing, unused = rewrite(args.raw, constraints, delays, side, clock_tree_derates(args.sdc), comment)
    for item in missing:
        print(f"timing_model: FAIL no flat timing for the {item}")
    for pin, related, kind, edge in sorted(unused):
        print(f"timing_model: FAIL flat {kind} {edge} of {pin} to {related} has no arc in the model")
    if missing or unused:
        return 1
    args.out.write_text(text)
    print(f"timing_model: {args.out} with {len(constraints)} constraints and "
          f"{sum(1 for key in delays if key[2] == side)} clock-to-output tables from derated flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
