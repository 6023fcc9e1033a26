#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

DESIGN = "fedaia_dpd"
CORNERS = ("slow", "fast")
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLIES = ("VDD", "VSS")
OUTPUT_LOAD = 5.0                       # fF, set_load of the block's SDC
SNAP = 0.0005                           # um, below the database grid


# LIBERTY
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.\-+\[\]!]+|[(){}:;,]', text)


def parse_group(stream, position):
    # A group is {"attributes": {name: value}, "groups": [(kind, args, group)]}
    group = {"attributes": {}, "groups": []}
    while position < len(stream):
        token = stream[position]
        if token == "}":
            return group, position + 1
        name = token
        position += 1
        if stream[position] == ":":
            value = stream[position + 1].strip('"')
            group["attributes"][name] = value
            position += 2
            while stream[position] != ";":
                position += 1
            position += 1
            continue
        if stream[position] != "(":
            raise ValueError(f"liberty: unexpected {stream[position]} after {name}")
        args = []
        position += 1
        while stream[position] != ")":
            if stream[position] != ",":
                args.append(stream[position].strip('"'))
            position += 1
        position += 1
        if position < len(stream) and stream[position] == "{":
            child, position = parse_group(stream, position + 1)
            group["groups"].append((name, args, child))
        else:
            group["attributes"].setdefault(name, args)
            if position < len(stream) and stream[position] == ";":
                position += 1
    return group, position


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


def interpolate(index, values, point):
    if len(values) == 1:
        return values[0]
    if point <= index[0]:
        low = 0
    elif point >= index[-1]:
        low = len(index) - 2
    else:
        low = max(i for i in range(len(index) - 1) if index[i] <= point)
    x0, x1 = index[low], index[low + 1]
    return values[low] + (values[low + 1] - values[low]) * (point - x0) / (x1 - x0)


def table_value(table, templates):
    attributes = table["attributes"]
    values = numbers(attributes["values"])
    index = numbers(attributes["index_1"]) if "index_1" in attributes else None
    if index is None:
        template = templates.get(attributes.get("template", ""), {})
        index = template.get("index_1")
    if index is None or len(values) == 1:
        return values[0]
    return interpolate(index, values, OUTPUT_LOAD)


def read_model(path):
    library, _ = parse_group(tokens(path.read_text()), 0)
    (_, _, library), = [entry for entry in library["groups"] if entry[0] == "library"]
    if library["attributes"].get("time_unit") != "1ps":
        raise ValueError(f"{path}: time unit is {library['attributes'].get('time_unit')}, not 1ps")
    templates = {}
    cell = None
    for kind, args, group in library["groups"]:
        if kind == "lu_table_template":
            attributes = group["attributes"]
            templates[args[0]] = {"index_1": numbers(attributes["index_1"]) if "index_1" in attributes else None}
        if kind == "cell" and args[0] == DESIGN:
            cell = group
    if cell is None:
        raise ValueError(f"{path}: no cell {DESIGN}")

    # {port: {"direction": d, "arcs": [(related, timing_type, {table: value})]}}
    ports = {}

    def add_pin(name, group, direction):
        arcs = []
        for kind, _, timing in group["groups"]:
            if kind != "timing":
                continue
            tables = {}
            for table_kind, table_args, table in timing["groups"]:
                table["attributes"]["template"] = table_args[0] if table_args else ""
                tables[table_kind] = table_value(table, templates)
            arcs.append((timing["attributes"].get("related_pin"),
                         timing["attributes"].get("timing_type", "combinational"), tables))
        ports[name] = {"direction": group["attributes"].get("direction", direction), "arcs": arcs}

    for kind, args, group in cell["groups"]:
        if kind == "pin":
            add_pin(args[0], group, None)
        elif kind == "bus":
            direction = group["attributes"].get("direction")
            shared = [entry for entry in group["groups"] if entry[0] == "timing"]
            for bit_kind, bit_args, bit in group["groups"]:
                if bit_kind == "pin":
                    bit["groups"] = bit["groups"] + shared
                    add_pin(bit_args[0], bit, direction)
    return ports


# ABSTRACT
def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    section = None
    name = None
    layer = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section, name = "pin", words[1]
            pins[name] = {"direction": None, "use": None, "shapes": []}
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif section == "pin" and words[0] == "DIRECTION":
            pins[name]["direction"] = words[1]
        elif section == "pin" and words[0] == "USE":
            pins[name]["use"] = words[1]
        elif words[0] == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif words[0] == "RECT" and section == "pin":
            pins[name]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "RECT" and section == "obs":
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return size, pins, obstructions


def read_terminals(path):
    die = None
    terminals = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "die":
            die = tuple(float(value) for value in words[1:5])
        elif words[0] == "terminal":
            terminals[words[1]] = {"direction": words[2], "use": words[3], "pins": [], "straps": []}
        elif words[0] in ("pin", "strap"):
            terminals[words[1]][words[0] + "s"].append(
                (words[2], tuple(float(value) for value in words[3:7])))
    return die, terminals


def side(box, die):
    x0, y0, x1, y1 = box
    sides = []
    if abs(x0 - die[0]) < SNAP:
        sides.append("W")
    if abs(x1 - die[2]) < SNAP:
        sides.append("E")
    if abs(y0 - die[1]) < SNAP:
        sides.append("S")
    if abs(y1 - die[3]) < SNAP:
        sides.append("N")
    return "".join(sides) or "-"


def same_box(first, second):
    return all(abs(a - b) < SNAP for a, b in zip(first, second))


def read_pin_orders(plan=Path("flow/plan.tcl")):
    # {edge: [(pin, layer, offset)]} from the order files that the plan names
    named = re.search(r"^set plan_pin_files \{([^}]*)\}", plan.read_text(), re.M).group(1).split()
    orders = {}
    for edge, file in zip(named[::2], named[1::2]):
        rows = [line.split("#")[0].split() for line in Path(file).read_text().splitlines()]
        rows = [row for row in rows if row]
        orders[edge] = [(pin, layer, float(offset)) for pin, layer, offset in rows[1:]]
    return orders


def check_abstract(views, work, failures):
    size, pins, obstructions = read_lef(views / f"{DESIGN}.lef")
    die, terminals = read_terminals(work / "terminals.txt")
    if size is None or abs(size[0] - (die[2] - die[0])) > SNAP or abs(size[1] - (die[3] - die[1])) > SNAP:
        failures.append(f"lef size {size} against the die {die}")

    for name in sorted(set(terminals) - set(pins)):
        failures.append(f"lef pin {name} missing")
    for name in sorted(set(pins) - set(terminals)):
        failures.append(f"lef pin {name} is not in the database")

    for name in sorted(set(pins) & set(terminals)):
        pin = pins[name]
        terminal = terminals[name]
        if terminal["use"] in ("POWER", "GROUND"):
            layers = sorted({layer for layer, _ in pin["shapes"]})
            if layers != SUPPLY_LAYERS:
                failures.append(f"lef pin {name} on {layers}, not on {SUPPLY_LAYERS}")
            straps = terminal["pins"] + terminal["straps"]
            for layer, box in pin["shapes"]:
                if not any(layer == strap_layer and same_box(box, strap) for strap_layer, strap in straps):
                    failures.append(f"lef pin {name} shape {layer} {box} is no strap of its net")
            continue
        if pin["direction"] != terminal["direction"]:
            failures.append(f"lef pin {name} direction {pin['direction']}, database {terminal['direction']}")
        wanted = sorted((layer, box) for layer, box in terminal["pins"])
        found = sorted((layer, box) for layer, box in pin["shapes"])
        if len(wanted) != len(found) or not all(
                a[0] == b[0] and same_box(a[1], b[1]) for a, b in zip(wanted, found)):
            failures.append(f"lef pin {name} shapes {found} against the database {wanted}")
            continue
        lef_sides = sorted(side(box, (0.0, 0.0) + size) for _, box in found)
        database_sides = sorted(side(box, die) for _, box in wanted)
        if lef_sides != database_sides or "-" in lef_sides:
            failures.append(f"lef pin {name} on side {lef_sides}, database {database_sides}")

    ordered = set()
    for edge, order in read_pin_orders().items():
        for name, layer, offset in order:
            ordered.add(name)
            shapes = pins.get(name, {"shapes": []})["shapes"]
            if len(shapes) != 1 or shapes[0][0] != layer or side(shapes[0][1], (0.0, 0.0) + size) != edge[0].upper() \
                    or abs((shapes[0][1][1] + shapes[0][1][3]) / 2 - offset) > 0.001 + SNAP:
                failures.append(f"lef pin {name} shapes {shapes}, order file {layer} on the {edge} edge at {offset} um")
    for name, pin in sorted(pins.items()):
        if name not in ordered and pin["use"] not in ("POWER", "GROUND") and any(
                side(box, (0.0, 0.0) + size) in ("W", "E") for _, box in pin["shapes"]):
            failures.append(f"lef pin {name} on the west or east edge is in no order file")

    if sorted(obstructions) != OBSTRUCTED:
        failures.append(f"lef obstructions on {sorted(obstructions)}, not on {OBSTRUCTED}")
    for layer, boxes in obstructions.items():
        if not any(same_box(box, (0.0, 0.0) + size) for box in boxes):
            failures.append(f"lef obstruction on {layer} does not cover the block")

    signal = sum(1 for name in pins if terminals.get(name, {}).get("use") not in ("POWER", "GROUND"))
    print(f"check_views: lef {len(pins)} pins ({signal} signal), obstructions on {', '.join(sorted(obstructions))}")


# TIMING
# A model holds one clock-to-output table per edge, and each corner's model is signed off
# for one analysis: SS for setup, so its table is the late arrival, FF for hold, the early one.
CLOCK_TO_OUTPUT = {"slow": "max", "fast": "min"}


def clock_ports(model):
    return {related for port in model.values() for related, _, _ in port["arcs"]
            if related is not None}


def write_related(views, work, corners):
    for corner in corners:
        model = read_model(views / f"{DESIGN}_{corner}.lib")
        clocks = clock_ports(model)
        lines = []
        for name, port in sorted(model.items()):
            if name in clocks or name in SUPPLIES or port["direction"] not in ("input", "output"):
                continue
            related = sorted({arc[0] for arc in port["arcs"] if arc[1] != "combinational"})
            for clock in related or ["-"]:
                lines.append(f"{port['direction']} {name} {clock}\n")
        (work / f"related_{corner}.txt").write_text("".join(lines))


def flat_values(report, direction):
    # {(path type, clock): picoseconds} from one report_checks in JSON. An input gives the
    # setup or hold that the model would state, an output its clock-to-output delay.
    values = {}
    text = report.read_text()
    if not text.strip():
        return values
    for check in json.loads(text).get("checks", []):
        # Every clock rises at 0, and the models hold rising-edge arcs only
        if check["source_clock_edge"] != "rise" or check["target_clock_edge"] != "rise":
            raise ValueError(f"{report}: a falling clock edge, which this check does not handle")
        data = check["data_arrival_time"]
        if direction == "output":
            key = check["path_type"], check["source_clock"]
            value = data
        else:
            key = check["path_type"], check["target_clock"]
            target = check["target_clock_path"]
            latency = target[-1]["arrival"] - target[0]["arrival"]
            if check["path_type"] == "max":
                value = data - latency + check["margin"]
            else:
                value = latency - data + check["margin"]
        values[key] = value * 1e12
    return values


def model_values(arcs, corner):
    # {(path type, related clock port, edge): (label, picoseconds)} that the model states
    wanted = {}
    for related, kind, tables in arcs:
        if kind in ("setup_rising", "hold_rising"):
            path_type, label = ("max", "setup") if kind == "setup_rising" else ("min", "hold")
            for edge in ("rise", "fall"):
                if f"{edge}_constraint" in tables:
                    wanted[(path_type, related, edge)] = (label, tables[f"{edge}_constraint"])
        elif kind == "rising_edge":
            path_type = CLOCK_TO_OUTPUT[corner]
            for edge in ("rise", "fall"):
                if f"cell_{edge}" in tables:
                    wanted[(path_type, related, edge)] = (f"clock-to-output {path_type}", tables[f"cell_{edge}"])
        elif kind in ("setup_falling", "hold_falling", "falling_edge"):
            raise ValueError(f"a {kind} arc from {related}, which this check does not handle")
    return wanted


def check_timing(views, work, corners, tolerance, failures):
    for corner in corners:
        model = read_model(views / f"{DESIGN}_{corner}.lib")
        listing = (work / f"flat_{corner}" / "reports.txt").read_text().splitlines()
        by_port = {}
        for line in listing:
            index, direction, port, related, edge = line.split()
            found = by_port.setdefault(port, (direction, {}))[1]
            for (path_type, clock), value in flat_values(work / f"flat_{corner}" / f"{index}.json",
                                                         direction).items():
                found[(path_type, port_of_clock(clock, views), edge)] = value
        compared = 0
        worst = 0.0
        spread = {}
        for port, (direction, found) in sorted(by_port.items()):
            wanted = model_values(model.get(port, {"arcs": []})["arcs"], corner)
            if direction == "output":
                # The other analysis of an output is the other corner's model
                found = {key: value for key, value in found.items() if key[0] == CLOCK_TO_OUTPUT[corner]}
            for key, (label, value) in sorted(wanted.items()):
                path_type, clock, edge = key
                if key not in found:
                    failures.append(f"{corner} {label} {edge} {port}: the model has {value:.1f} ps, flat timing no path")
                    continue
                difference = value - found[key]
                worst = max(worst, abs(difference))
                compared += 1
                group = spread.setdefault((label, clock), [0, 0, difference, difference])
                group[0] += 1
                group[1] += abs(difference) > tolerance
                group[2] = min(group[2], difference)
                group[3] = max(group[3], difference)
                if abs(difference) > tolerance:
                    failures.append(f"{corner} {label} {edge} {port} ({clock}): model {value:.1f} ps, flat "
                                    f"{found[key]:.1f} ps")
            for path_type, clock, edge in sorted(set(found) - set(wanted)):
                kind = "setup or clock-to-output" if path_type == "max" else "hold or clock-to-output"
                failures.append(f"{corner} {kind} {edge} {port} ({clock}): flat "
                                f"{found[(path_type, clock, edge)]:.1f} ps, no arc in the model")
        print(f"check_views: {corner} {compared} values against flat timing, largest difference {worst:.1f} ps")
        for (label, clock), (count, off, low, high) in sorted(spread.items()):
            print(f"check_views: {corner} {label} ({clock}): {off} of {count} values off, model minus flat "
                  f"{low:+.1f} to {high:+.1f} ps")


# VIEW SDC
# Each mode's delivered SDC as a plain OpenSTA session read it, without the sign-off installation
def ported(command, text, referenced=False):
    # {port} that a command of write_sdc names, one command to a line
    found = set()
    for line in text.splitlines():
        if line.startswith(command + " ") and (not referenced or " -reference_pin " in line):
            for group in re.findall(r"\[get_ports \{([^}]*)\}\]", line):
                found.update(group.split())
    return found


def check_sdc(views, work, modes, failures):
    for mode in modes:
        sdc = views / f"{DESIGN}_{mode}.sdc"
        for number, line in enumerate(sdc.read_text().splitlines(), 1):
            if line.lstrip().startswith("#"):
                continue
            if re.search(r"(^|[;\[{])\s*source\s", line) or "at_mean_arrival" in line:
                failures.append(f"{mode} sdc line {number} needs the sign-off installation: {line.strip()}")

        session = work / f"sdc_{mode}"
        log = (session / "session.log").read_text() if (session / "session.log").exists() else ""
        if f"check_views: sdc {mode} sign-off installation present" in log:
            print(f"check_views: note {mode} sdc read with the sign-off installation in place, which this "
                  f"machine cannot hide")
        reading = False
        ended = False
        for line in log.splitlines():
            if line == f"check_views: sdc {mode} read begins":
                reading = True
            elif line == f"check_views: sdc {mode} read ends":
                reading = False
                ended = True
            elif line.startswith(f"check_views: sdc {mode} error "):
                failures.append(f"{mode} sdc read: {line.split(' error ', 1)[1]}")
            elif line.startswith("Error") or (reading and line.startswith("Warning")):
                failures.append(f"{mode} sdc read: {line}")
        if not ended:
            failures.append(f"{mode} sdc session ended before the read did, see {session / 'session.log'}")
            continue

        written = (session / "as_read.sdc").read_text()
        ports = [line.split() for line in (session / "ports.txt").read_text().splitlines()]
        exempt = ported("create_clock", written) | ported("set_case_analysis", written)
        delays = {"input": ported("set_input_delay", written), "output": ported("set_output_delay", written)}
        unreferenced = sorted(ported("set_input_delay", written) - ported("set_input_delay", written, True)) + \
            sorted(ported("set_output_delay", written) - ported("set_output_delay", written, True))
        if unreferenced:
            failures.append(f"{mode} sdc {len(unreferenced)} ports count from the ideal clock edge, not from a "
                            f"register: {' '.join(unreferenced[:4])}{' ...' if len(unreferenced) > 4 else ''}")
        counted = {"input": 0, "output": 0}
        missing = {"input": [], "output": []}
        for direction, name in ports:
            if direction not in delays or name in exempt or name in SUPPLIES:
                continue
            counted[direction] += 1
            if name not in delays[direction]:
                missing[direction].append(name)
        for direction, names in missing.items():
            if names:
                shown = " ".join(sorted(names)[:4]) + (" ..." if len(names) > 4 else "")
                failures.append(f"{mode} sdc {len(names)} of {counted[direction]} {direction}s have no "
                                f"{direction} delay: {shown}")
        print(f"check_views: {mode} sdc read in a plain session, {counted['input']} inputs and "
              f"{counted['output']} outputs with a delay to have")


CLOCK_SOURCES = {}


def port_of_clock(clock, views):
    if not CLOCK_SOURCES:
        sdc = (views / f"{DESIGN}_func.sdc").read_text()
        for name, port in re.findall(r"create_clock\s+-name\s+(\S+).*?\[get_ports\s+\{?(\w+)\}?\]", sdc):
            CLOCK_SOURCES[name] = port
    return CLOCK_SOURCES.get(clock, clock)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["related", "abstract", "timing", "sdc"])
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--tolerance", type=float, default=5.0)
    args = parser.parse_args()

    if args.step == "related":
        write_related(args.views, args.work, args.corners)
        return 0

    failures = []
    if args.step == "abstract":
        check_abstract(args.views, args.work, failures)
    elif args.step == "sdc":
        check_sdc(args.views, args.work, args.modes, failures)
    else:
        check_timing(args.views, args.work, args.corners, args.tolerance, failures)
    for failure in failures:
        print(f"check_views: FAIL {failure}")
    if failures:
        print(f"check_views: FAIL {args.step}, {len(failures)} differences")
        return 1
    print(f"check_views: PASS {args.step}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
