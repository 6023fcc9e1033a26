import argparse
import gzip
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

REGISTER = re.compile(r"(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"ICG")
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
UNIT_COLUMNS = ["instance", "master", "unit", "owner", "rule", "clock_pin", "rise_slew_ps", "fall_slew_ps"]
FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "leakage_power_mw", "workload_ns"]
BANK_ROWS = 20
RULES = ["name", "clock net", "backward", "forward", "unattributed", "physical"]
LAST_UNITS = ["SRAMs", "clock tree", "spares", "unattributed", "physical"]
CLOCK_PARTS = [
    ("clock delay", "leaf delay buffers, clkbuf_delay_*"),
    ("clock sram", "SRAM leaf buffers, clkbuf_sram_*"),
    ("clock tree", "other clkbuf_* and clkload*"),
    ("clock unnamed", "unnamed cells that drive clock nets"),
]


class Failure(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not finite")
    return value


def tsv(path, columns):
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != columns:
            raise Failure(f"{path}: the header is {header}, not {columns}")
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise Failure(f"{path}:{line_number}: {len(fields)} fields, not {len(columns)}")
            yield line_number, fields


# INPUTS
def read_instances(path):
    rows = {}
    for line_number, fields in tsv(path, POWER_COLUMNS):
        where = f"{path}:{line_number}"
        internal, switching, leakage, total = (number(text, where) for text in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-12):
            raise Failure(f"{where}: total_w is not the sum of the other three")
        if fields[0] in rows:
            raise Failure(f"{where}: {fields[0]} appears twice")
        rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching, "leakage": leakage}
    if not rows:
        raise Failure(f"{path} has no rows")
    return rows


def read_report(path):
    power = json.loads(Path(path).read_text()).get("checks", {}).get("power", {})
    figures = {}
    for name in FIGURES:
        value = power.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, (int, float)):
            raise Failure(f"{path} has no checks.power.figures.{name}")
        figures[name] = float(value)
    run = next((item["text"].partition(" on the run ")[2] for item in power.get("items", []) if item.get("name") == "total"), "")
    return figures, run


def read_macro_mw(path):
    macro_mw = tomllib.loads(Path(path).read_text()).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        raise Failure(f"{path} has no [power] macro_mw")
    return {master: number(value, f"{path}: macro_mw.{master}") / 1e3 for master, value in macro_mw.items()}


def read_units(path):
    units = {}
    for line_number, fields in tsv(path, UNIT_COLUMNS):
        entry = dict(zip(UNIT_COLUMNS[1:], fields[1:]))
        if entry["rule"] not in RULES:
            raise Failure(f"{path}:{line_number}: unknown rule '{entry['rule']}'")
        if entry["clock_pin"] != "-":
            for key in ("rise_slew_ps", "fall_slew_ps"):
                entry[key] = number(entry[key], f"{path}:{line_number}")
        units[fields[0]] = entry
    return units


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """{pin or net: (transitions per second, static probability)}."""
    activity = {}
    with open(path) as stream:
        lines = enumerate(stream, 1)
        # The file ends in the loop that applies the values.
        for line_number, line in lines:
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                raise Failure(f"{path}:{line_number}: not an activity line: {line.strip()[:100]}")
            where = f"{path}:{line_number}"
            activity[re.sub(r"\\(.)", r"\1", match[1])] = (number(match[2], where), number(match[3], where))
        for line_number, line in lines:
            if line.startswith('set "::so::activity('):
                raise Failure(f"{path}:{line_number}: an activity line after the loop that applies them")
    if not activity:
        raise Failure(f"{path} holds no activity")
    return activity


# LIBERTY
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def read_liberty(path):
    """The library group as nested dicts of name, args, attributes and groups."""
    with (gzip.open if str(path).endswith(".gz") else open)(path, "rt") as stream:
        text = stream.read()
    tokens = LIBERTY_TOKEN.findall(re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " "))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{path}: the file ends inside a group")
        position += 1
        return tokens[position - 1]

    def group(name, args):
        found = {"name": name, "args": args, "attributes": {}, "groups": []}
        while (token := take()) != "}":
            if token == ";":
                continue
            following = take()
            if following == ":":
                found["attributes"][token] = take().strip('"')
            elif following == "(":
                values = []
                while (item := take()) != ")":
                    if item != ",":
                        values.append(item.strip('"'))
                if position < len(tokens) and tokens[position] == "{":
                    take()
                    found["groups"].append(group(token, values))
                else:
                    found["attributes"][token] = values
            else:
                raise Failure(f"{path}: cannot read '{token} {following}'")
        return found

    if tokens[:2] != ["library", "("] or tokens[3:5] != [")", "{"]:
        raise Failure(f"{path} does not start with a library group")
    position = 5
    return group("library", [tokens[2].strip('"')])


def scale(text, units, where):
    match = re.fullmatch(r"\s*([\d.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match[2].lower() not in units:
        raise Failure(f"{where}: unknown unit '{text}'")
    return float(match[1]) * units[match[2].lower()]


def clock_pin_models(paths):
    """{cell: (clock pin, [(when, rise table, fall table)])}, a table being (slews in ps, joules) or None."""
    models = {}
    for path in paths:
        library = read_liberty(path)
        attributes = library["attributes"]
        load = attributes.get("capacitive_load_unit", [])
        if len(load) != 2 or load[1].lower() not in ("ff", "pf"):
            raise Failure(f"{path} states no capacitive_load_unit")
        farads = float(load[0]) * {"ff": 1e-15, "pf": 1e-12}[load[1].lower()]
        volts = scale(attributes.get("voltage_unit", ""), {"v": 1.0, "mv": 1e-3}, path)
        picoseconds = scale(attributes.get("time_unit", ""), {"ps": 1.0, "ns": 1e3}, path)
        joules = farads * volts * volts
        templates = {entry["args"][0]: entry["attributes"] for entry in library["groups"]
                     if entry["name"] in ("power_lut_template", "lu_table_template")}

        def table(entry, where):
            if entry is None:
                return None
            values = [float(value) for row in entry["attributes"].get("values", []) for value in row.split(",")]
            template = entry["args"][0] if entry["args"] else "scalar"
            if template == "scalar":
                return [0.0], [values[0] * joules]
            variables = templates.get(template, {})
            index = entry["attributes"].get("index_1") or variables.get("index_1")
            if variables.get("variable_1") != "input_transition_time" or "variable_2" in variables or not index:
                raise Failure(f"{path}: {where} is not a table over the input transition alone")
            index = [float(value) * picoseconds for value in index[0].split(",")]
            if len(index) != len(values):
                raise Failure(f"{path}: {where} has {len(values)} values over {len(index)} slews")
            return index, [value * joules for value in values]

        for cell in library["groups"]:
            if cell["name"] != "cell":
                continue
            for pin in cell["groups"]:
                if pin["name"] != "pin" or pin["attributes"].get("clock") != "true":
                    continue
                where = f"{cell['args'][0]}/{pin['args'][0]}"
                entries = []
                for power in pin["groups"]:
                    if power["name"] == "internal_power":
                        tables = {entry["name"]: entry for entry in power["groups"]}
                        entries.append((power["attributes"].get("when"), table(tables.get("rise_power"), where),
                                        table(tables.get("fall_power"), where)))
                models[cell["args"][0]] = (pin["args"][0], entries)
    return models


def lookup(table, slew):
    """Linear between the slews, and carried on straight past either end, as the timer does."""
    if table is None:
        return 0.0
    index, values = table
    if len(index) == 1:
        return values[0]
    upper = next((i for i in range(1, len(index) - 1) if slew < index[i]), len(index) - 1)
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (slew - index[upper - 1]) / (index[upper] - index[upper - 1])


WHEN_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!*&+|^()'])")


def when_probability(expression, probability):
    """Probability of a when condition with its pins taken as independent, as the timer takes them."""
    tokens = []
    position = 0
    while position < len(expression.rstrip()):
        match = WHEN_TOKEN.match(expression, position)
        if not match:
            raise Failure(f"cannot read the when condition '{expression}'")
        tokens.append(match[1])
        position = match.end()
    tokens.append("")
    at = 0

    def either():
        nonlocal at
        value = exclusive()
        while tokens[at] in ("+", "|"):
            at += 1
            other = exclusive()
            value = value + other - value * other
        return value

    def exclusive():
        nonlocal at
        value = both()
        while tokens[at] == "^":
            at += 1
            other = both()
            value = value * (1 - other) + other * (1 - value)
        return value

    def both():
        nonlocal at
        value = single()
        # Liberty also reads two operands side by side as an AND.
        while tokens[at] in ("*", "&", "!", "(") or re.match(r"\w", tokens[at]):
            if tokens[at] in ("*", "&"):
                at += 1
            value *= single()
        return value

    def single():
        nonlocal at
        token = tokens[at]
        at += 1
        if token == "!":
            value = 1 - single()
        elif token == "(":
            value = either()
            if tokens[at] != ")":
                raise Failure(f"unbalanced when condition '{expression}'")
            at += 1
        elif token in ("0", "1"):
            value = float(token)
        elif re.match(r"\w", token):
            value = probability(token)
        else:
            raise Failure(f"cannot read the when condition '{expression}'")
        while tokens[at] == "'":
            at += 1
            value = 1 - value
        return value

    value = either()
    if tokens[at]:
        raise Failure(f"cannot read the when condition '{expression}'")
    return value


# SPLIT
def register_clock_power(rows, units, activity, models):
    """{register: estimated W of its clock pin}, and the pins of when conditions that had no activity."""
    estimates = {}
    guessed = set()
    for name, row in rows.items():
        if not REGISTER.match(row["cell"]):
            continue
        if row["cell"] not in models:
            raise Failure(f"no Liberty clock pin for {row['cell']} of {name}")
        pin, entries = models[row["cell"]]
        entry = units[name]
        if entry["clock_pin"] != pin:
            raise Failure(f"{name}: the unit table has no slew of its clock pin {pin}")
        if f"{name}.{pin}" not in activity:
            raise Failure(f"no activity for {name}.{pin}")

        def probability(other):
            if f"{name}.{other}" in activity:
                return activity[f"{name}.{other}"][1]
            guessed.add(f"{name}.{other}")
            return 0.5

        joules = 0.0
        for when, rise, fall in entries:
            duty = when_probability(when, probability) if when else 1.0
            joules += duty * (lookup(rise, entry["rise_slew_ps"]) + lookup(fall, entry["fall_slew_ps"])) / 2
        estimates[name] = joules * activity[f"{name}.{pin}"][0]
    return estimates, guessed


def classify(rows, units, macro_mw, estimates):
    """{class: W} and {class: cells}. Leakage goes only to the two leakage classes."""
    watts = defaultdict(float)
    cells = defaultdict(int)
    for name, row in rows.items():
        cell, unit = row["cell"], units[name]["unit"]
        if unit == "SRAMs":
            key = "sram"
            watts["sram configured"] += macro_mw.get(cell, 0.0)
            watts["sram leakage"] += row["leakage"]
        else:
            watts["cell leakage"] += row["leakage"]
            cells["cell leakage"] += 1
            if unit == "clock tree":
                key = ("clock delay" if name.startswith("clkbuf_delay_") else "clock sram" if name.startswith("clkbuf_sram_")
                       else "clock tree" if name.startswith(("clkbuf_", "clkload")) else "clock unnamed")
            elif CLOCK_GATE.match(cell):
                key = "clock gates"
            elif REGISTER.match(cell):
                key = "registers"
                watts["register clock pins"] += estimates[name]
            elif unit == "physical":
                key = "physical"
            else:
                key = "combinational"
        watts[key] += row["internal"] + row["switching"]
        cells[key] += 1
    for key in ("sram configured", "sram leakage"):
        cells[key] = cells["sram"]
    cells["register clock pins"] = cells["registers"]
    watts["register rest"] = watts["registers"] - watts["register clock pins"]
    cells["register rest"] = cells["registers"]
    watts["clock buffers"] = sum(watts[key] for key, _ in CLOCK_PARTS)
    cells["clock buffers"] = sum(cells[key] for key, _ in CLOCK_PARTS)
    return watts, cells


def by_unit(rows, units, macro_mw):
    found = defaultdict(lambda: {"cells": 0, "dynamic": 0.0, "leakage": 0.0, "configured": 0.0})
    for name, row in rows.items():
        unit = units[name]["unit"]
        entry = found[unit]
        entry["cells"] += 1
        entry["dynamic"] += row["internal"] + row["switching"]
        entry["leakage"] += row["leakage"]
        if unit == "SRAMs":
            entry["configured"] += macro_mw.get(row["cell"], 0.0)
    for entry in found.values():
        entry["total"] = entry["dynamic"] + entry["leakage"] + entry["configured"]
    order = sorted((unit for unit in found if unit not in LAST_UNITS), key=lambda unit: -found[unit]["total"])
    return found, order + [unit for unit in LAST_UNITS if unit in found]


# OUTPUT
def mw(watts):
    return f"{watts * 1e3:.3f}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by class, by unit and by SRAM.")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the sign-off run")
    parser.add_argument("--units", required=True, help="instance table of scripts/power_units.tcl")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--liberty", nargs="+", required=True, help="register Liberty files at the power corner")
    parser.add_argument("--out", required=True, help="folder for power.rst and power.tsv")
    parser.add_argument("--tolerance-mw", type=float, default=0.1)
    args = parser.parse_args()

    for path in [args.instances, args.report, args.activity, args.units, args.limits, *args.liberty]:
        if not Path(path).is_file():
            raise Failure(f"{path} is missing")

    # TOTAL
    # Checked before anything else, so that a table with rows missing fails here and not on a later join.
    figures, run = read_report(args.report)
    total_mw = figures["power_mw"]
    rows = read_instances(args.instances)
    macro_mw = read_macro_mw(args.limits)
    configured = sum(macro_mw.get(row["cell"], 0.0) for row in rows.values())
    table_total = sum(row["internal"] + row["switching"] + row["leakage"] for row in rows.values())
    gap = (table_total + configured) * 1e3 - total_mw
    if abs(gap) > args.tolerance_mw:
        raise Failure(f"{args.instances} adds up to {mw(table_total)} mW and macro_mw to {mw(configured)} mW, "
                      f"{gap:+.3f} mW from power_mw {total_mw:.3f} of {args.report} (at most {args.tolerance_mw:g})")

    # JOIN
    units = read_units(args.units)
    if missing := sorted(rows.keys() - units.keys()):
        raise Failure(f"{len(missing)} instances of the power table have no unit, such as {missing[0]}")
    if extra := sorted(units.keys() - rows.keys()):
        raise Failure(f"{len(extra)} instances of the unit table are not in the power table, such as {extra[0]}")
    if changed := sorted(name for name, row in rows.items() if units[name]["master"] != row["cell"]):
        raise Failure(f"{len(changed)} instances have another master in the layout, such as {changed[0]}")
    activity = read_activity(args.activity)
    models = clock_pin_models(args.liberty)

    # CLASSES
    estimates, guessed = register_clock_power(rows, units, activity, models)
    watts, cells = classify(rows, units, macro_mw, estimates)
    if watts["physical"]:
        raise Failure(f"fill, decap and tap cells draw {mw(watts['physical'])} mW besides leakage")
    if watts["register rest"] < 0:
        raise Failure(f"the registers' clock pins come to {mw(watts['register clock pins'])} mW, "
                      f"more than the {mw(watts['registers'])} mW of the registers")
    classes = [
        ("SRAM configured (macro_mw)", "sram configured", True),
        ("SRAM clock and access", "sram", True),
        ("SRAM leakage", "sram leakage", True),
        ("clock buffers", "clock buffers", True),
        *((f"clock buffers: {label}", key, False) for key, label in CLOCK_PARTS),
        ("clock gates (ICG)", "clock gates", True),
        ("registers", "registers", True),
        ("registers: clock pins, ESTIMATE", "register clock pins", False),
        ("registers: rest, ESTIMATE", "register rest", False),
        ("combinational", "combinational", True),
        ("cell leakage", "cell leakage", True),
    ]
    class_total = sum(watts[key] for _, key, whole in classes if whole)
    class_gap = class_total * 1e3 - total_mw
    if abs(class_gap) > args.tolerance_mw:
        raise Failure(f"the classes add up to {mw(class_total)} mW, {class_gap:+.3f} mW from power_mw {total_mw:.3f}")

    # UNITS
    units_found, order = by_unit(rows, units, macro_mw)
    unit_total = sum(entry["total"] for entry in units_found.values())
    unit_gap = unit_total * 1e3 - total_mw
    if abs(unit_gap) > args.tolerance_mw:
        raise Failure(f"the units add up to {mw(unit_total)} mW, {unit_gap:+.3f} mW from power_mw {total_mw:.3f}")
    rules = defaultdict(int)
    for entry in units.values():
        rules[entry["rule"]] += 1

    # SRAMS
    srams = []
    for name in sorted(name for name in rows if units[name]["unit"] == "SRAMs"):
        pin = units[name]["clock_pin"]
        for needed in (f"{name}.{pin}", f"{name}.ce_in"):
            if needed not in activity:
                raise Failure(f"no activity for {needed}")
        srams.append((name, rows[name], units[name]["owner"], activity[f"{name}.{pin}"][0], activity[f"{name}.ce_in"][1]))

    # SPARE FLOPS
    # Where the clock pin alone toggles, the estimate has to match the table's internal power.
    quiet = [name for name in estimates if units[name]["unit"] == "spares"
             and all(activity.get(f"{name}.{pin}", (1, 0))[0] == 0 for pin in ("D", "SE", "SI", "QN"))]
    quiet_estimate = sum(estimates[name] for name in quiet)
    quiet_table = sum(rows[name]["internal"] for name in quiet)
    if abs(quiet_estimate - quiet_table) > 0.02 * quiet_table:
        raise Failure(f"on the {len(quiet)} quiet spare flops the clock pin estimate is {quiet_estimate * 1e6:.2f} uW "
                      f"and the table holds {quiet_table * 1e6:.2f} uW")

    # REGISTER BANKS
    # Registers of one name, bit indices aside, in banks of at least 16 flops. Q toggling on few
    # of the clock pin's edges marks a bank that loads on few cycles.
    banks = defaultdict(lambda: {"flops": 0, "clock": 0.0, "edges": 0.0, "toggles": 0.0, "unit": ""})
    for name, watts_pin in estimates.items():
        if units[name]["unit"] == "spares":
            continue
        bank = banks[re.sub(r"\[\d+\]", "", name.split("$")[0])]
        bank["flops"] += 1
        bank["clock"] += watts_pin
        bank["edges"] += activity[f"{name}.{units[name]['clock_pin']}"][0] / 2
        bank["toggles"] += activity.get(f"{name}.QN", activity.get(f"{name}.Q", (0.0, 0.0)))[0]
        bank["unit"] = units[name]["unit"]
    bank_rows = sorted(((name, bank) for name, bank in banks.items() if bank["flops"] >= 16),
                       key=lambda item: -item[1]["clock"])[:BANK_ROWS]

    # RESTRUCTUREDTEXT
    def share(value):
        return f"{100 * value * 1e3 / total_mw:.1f}"

    clock_group = watts["clock buffers"] + watts["clock gates"] + sum(
        row["leakage"] for name, row in rows.items() if units[name]["unit"] == "clock tree" or CLOCK_GATE.match(row["cell"]))
    lines = [
        f":run: {run}" if run else None,
        f":power_mw: {total_mw:.3f}",
        f":macro_power_mw: {figures['macro_power_mw']:.3f} (the three SRAM classes: "
        f"{mw(watts['sram configured'] + watts['sram'] + watts['sram leakage'])})",
        f":clock_power_mw: {figures['clock_power_mw']:.3f} (clock buffers and clock gates with their leakage: {mw(clock_group)})",
        f":leakage_power_mw: {figures['leakage_power_mw']:.3f} (SRAM and cell leakage: {mw(watts['sram leakage'] + watts['cell leakage'])})",
        f":workload_ns: {figures['workload_ns']:.1f}",
        f":sum check: classes {mw(class_total)} mW ({class_gap:+.3f}), units {mw(unit_total)} mW ({unit_gap:+.3f}), "
        f"at most {args.tolerance_mw:g} mW from power_mw",
        "",
    ]
    lines = [line for line in lines if line is not None]
    lines += list_table("Power by class", ["class", "cells", "mW", "% of power_mw"],
                        [[re.sub(r"(\S*\*)", r"``\1``", label), str(cells[key]), mw(watts[key]), share(watts[key])]
                         for label, key, _ in classes]
                        + [["total", str(len(rows)), mw(class_total), share(class_total)]])
    lines += [
        "Leakage counts once: each SRAM's under SRAM leakage, each standard cell's under cell leakage, and every other"
        " class holds internal and switching power only. SRAM configured is power.macro_mw, which the power check"
        " adds to the macros' Liberty power. A row named \"clock buffers: ...\" or \"registers: ...\" is a part of"
        " the class it names and does not count again in the total.",
        "",
        "The register clock pin split is an ESTIMATE, since the instance table gives whole instances. For each"
        " register, the Liberty internal energy of its clock pin is read at the pin's own SS input slew (extracted"
        " parasitics, rise table at the rise slew, fall table at the fall slew), rise and fall are averaged, each"
        " group is weighted by the probability of its when condition from the workload's static probabilities, and"
        " the VDD and VSS groups are added, as the timer does. That energy times the pin's own toggle rate from the"
        " workload gives the power, so registers behind clock gates count at their gated rate."
        + (f" On the {len(quiet)} spare flops whose clock pin alone toggles, the estimate is {quiet_estimate * 1e6:.2f} uW"
           f" and the table holds {quiet_table * 1e6:.2f} uW of internal power." if quiet else "")
        + (f" {len(guessed)} pins named in when conditions had no activity and were taken at probability 0.5." if guessed else ""),
        "",
    ]
    lines += list_table("Power by unit", ["unit", "cells", "internal and switching, mW", "leakage, mW", "SRAM configured, mW",
                                          "total, mW", "% of power_mw"],
                        [[unit, str(units_found[unit]["cells"]), mw(units_found[unit]["dynamic"]), mw(units_found[unit]["leakage"]),
                          mw(units_found[unit]["configured"]), mw(units_found[unit]["total"]), share(units_found[unit]["total"])]
                         for unit in order]
                        + [["total", str(len(rows)), mw(sum(entry["dynamic"] for entry in units_found.values())),
                            mw(sum(entry["leakage"] for entry in units_found.values())),
                            mw(sum(entry["configured"] for entry in units_found.values())), mw(unit_total), share(unit_total)]])
    lines += [
        "Units follow the instance names where the hierarchy survives. The SRAM macros are one row, and the logic of"
        " their wrappers stays with its unit. An unnamed cell that drives a clock net joins the clock tree. Any other"
        " unnamed cell takes the unit of the nearest named cell it feeds, by a breadth-first walk back from the data"
        " inputs of the named cells that stops at clock pins, ties going to the name first in sort order. A cell that"
        " feeds no named cell takes the unit of the nearest attributed cell that drives it. Cells by rule: "
        + ", ".join(f"{rules[rule]} {rule}" for rule in RULES) + " (fill, decap and tap).",
        "",
    ]
    lines += list_table("Power by SRAM", ["instance", "macro", "unit", "internal, mW", "switching, mW", "leakage, mW",
                                          "configured, mW", "total, mW", "clk transitions, 1/ns", "ce_in high, %"],
                        [[f"``{name}``", row["cell"], owner, mw(row["internal"]), mw(row["switching"]), mw(row["leakage"]),
                          mw(macro_mw.get(row["cell"], 0.0)),
                          mw(row["internal"] + row["switching"] + row["leakage"] + macro_mw.get(row["cell"], 0.0)),
                          f"{rate / 1e9:.3f}", f"{100 * high:.1f}"]
                         for name, row, owner, rate, high in srams])
    lines += ["The unit of an SRAM is the one its inputs were walked for. ce_in high is the share of the workload with"
              " the pin high, its static probability.", ""]

    lines += list_table(f"Register banks of at least 16 flops, largest clock pin share first (first {BANK_ROWS})",
                        ["bank", "unit", "flops", "clock pins, mW, ESTIMATE", "clock edges, 1/ns per flop",
                         "Q toggles per clock edge"],
                        [[f"``{name}``", bank["unit"], str(bank["flops"]), mw(bank["clock"]),
                          f"{bank['edges'] / bank['flops'] / 1e9:.3f}",
                          f"{bank['toggles'] / bank['edges']:.4f}" if bank["edges"] else "no clock"]
                         for name, bank in bank_rows])
    lines += ["A bank's clock edges are those of its clock pins (rising edges, from the workload), so a bank behind a"
              " clock gate shows fewer than the clock. Q toggles count both directions.", ""]

    # TSV
    table = ["table\trow\tcells\tinternal_switching_mw\tleakage_mw\tconfigured_mw\ttotal_mw\tclk_transitions_per_s\tce_in_high"]
    for label, key, whole in classes:
        table.append(f"{'class' if whole else 'class part'}\t{label}\t{cells[key]}\t\t\t\t{watts[key] * 1e3:.6f}\t\t")
    for unit in order:
        entry = units_found[unit]
        table.append(f"unit\t{unit}\t{entry['cells']}\t{entry['dynamic'] * 1e3:.6f}\t{entry['leakage'] * 1e3:.6f}"
                     f"\t{entry['configured'] * 1e3:.6f}\t{entry['total'] * 1e3:.6f}\t\t")
    for name, row, owner, rate, high in srams:
        configured_mw = macro_mw.get(row["cell"], 0.0) * 1e3
        dynamic_mw = (row["internal"] + row["switching"]) * 1e3
        table.append(f"sram\t{name}\t1\t{dynamic_mw:.6f}\t{row['leakage'] * 1e3:.6f}\t{configured_mw:.6f}"
                     f"\t{dynamic_mw + row['leakage'] * 1e3 + configured_mw:.6f}\t{rate:.6g}\t{high:.6g}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "power.rst").write_text("\n".join(lines))
    (out / "power.tsv").write_text("\n".join(table) + "\n")
    print("\n".join(lines))
    print(f"power_table: classes and units add up to power_mw {total_mw:.3f} mW; written {out / 'power.rst'} and {out / 'power.tsv'}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        sys.exit(f"power_table: FAIL {error}")
