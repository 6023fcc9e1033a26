#!/usr/bin/env python3
"""Comparison of a metal-only ECO with its input database, and its pass or fail."""

import argparse
import hashlib
import os
import re
import sys

ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
KNOWN_MERGE_WARNINGS = (
    re.compile(r"^Warning: DEF UNITS does not match reader DBU"),
    re.compile(r"^\[WARNING\] LEF Cell '[^']+' ignored\. Matches GDS_ALLOW_EMPTY\."),
)
GDS_SIZE_TOLERANCE = 0.005


class Missing(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise Missing(path)
    with open(path) as stream:
        return stream.read().splitlines()


def statements(lines, start, end):
    """Statements ('- ... ;') of the section between two line indices, as token lists."""
    tokens = []
    for line in lines[start:end]:
        stripped = line.strip()
        if not tokens and not stripped.startswith("- "):
            continue
        tokens.extend(stripped.split())
        if stripped.endswith(";"):
            yield tokens
            tokens = []
    if tokens:
        raise ValueError("unterminated statement: " + " ".join(tokens[:6]))


def sections(lines):
    """Section name -> (index of its header line, index of its END line)."""
    found = {}
    openings = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|VIAS)\s+\d+\s*;", line)
        if match:
            openings[match.group(1)] = index
            continue
        match = re.match(r"^END (COMPONENTS|PINS|SPECIALNETS|NETS|VIAS)\s*$", line)
        if match and match.group(1) in openings:
            found[match.group(1)] = (openings[match.group(1)] + 1, index)
    return found


def digest(tokens):
    return hashlib.sha1(" ".join(tokens).encode()).hexdigest()


class Def:
    """The parts of a DEF that the comparison reads."""

    def __init__(self, path, nets_only=False):
        self.path = path
        lines = read_lines(path)
        found = sections(lines)
        for name in ("NETS",) if nets_only else ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            if name not in found:
                raise ValueError(f"{path}: no {name} section")
        self.components = {}
        self.pins = self.specialnets = self.vias = None
        if not nets_only:
            for tokens in statements(lines, *found["COMPONENTS"]):
                self.components[tokens[1]] = " ".join(tokens[2:])
            self.pins = digest(lines[slice(*found["PINS"])])
            self.specialnets = digest(lines[slice(*found["SPECIALNETS"])])
            if "VIAS" in found:
                self.vias = digest(lines[slice(*found["VIAS"])])
        # net -> (connections, other properties, routing digest, routing tokens kept for few)
        self.connections = {}
        self.properties = {}
        self.routing = {}
        self.clock = set()
        for tokens in statements(lines, *found["NETS"]):
            name = tokens[1]
            index = 2
            connections = []
            while index < len(tokens) and tokens[index] == "(":
                close = tokens.index(")", index)
                connections.append(" ".join(tokens[index + 1:close]))
                index = close + 1
            rest = tokens[index:-1] if tokens[-1] == ";" else tokens[index:]
            routing_start = len(rest)
            for position in range(len(rest) - 1):
                if rest[position] == "+" and rest[position + 1] in ROUTING_KEYWORDS:
                    routing_start = position
                    break
            properties = rest[:routing_start]
            if "CLOCK" in properties and "USE" in properties:
                self.clock.add(name)
            self.connections[name] = tuple(sorted(connections))
            self.properties[name] = " ".join(properties)
            self.routing[name] = digest(rest[routing_start:]) if routing_start < len(rest) else ""


def read_touched(path):
    nets = {}
    for line in read_lines(path):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path}: line '{line[:60]}' has {len(fields)} fields, not 4")
        nets[fields[0]] = float(fields[1])
    return nets


def read_lengths(path):
    lengths = {}
    for line in read_lines(path):
        if line:
            name, value = line.split("\t")
            lengths[name] = float(value)
    return lengths


def read_figures(path):
    figures = {}
    for line in read_lines(path):
        if line.strip():
            key, value = line.split(None, 1)
            figures[key] = value.strip()
    return figures


def read_rounds(path):
    """DRC rounds of the merged database: (round, new markers on touched nets, new among
    untouched nets, markers of the input, seconds, check box in um)."""
    rounds = []
    for line in read_lines(path):
        if line:
            fields = line.split("\t")
            rounds.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), float(fields[4]),
                           tuple(float(value) for value in fields[5:9])))
    return rounds


def read_markers(path):
    """Markers of every round: (round, class, type, layer, x1, y1, x2, y2, nets)."""
    if not os.path.isfile(path):
        return []
    return [line.split("\t") for line in read_lines(path) if line]


def span(figures, start, end):
    """Seconds between two marks of the make recipe (figures_flow.txt)."""
    if f"flow.{start}" not in figures or f"flow.{end}" not in figures:
        return None
    return float(figures[f"flow.{end}"]) - float(figures[f"flow.{start}"])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True)
    parser.add_argument("--description", required=True)
    parser.add_argument("--input-db", required=True)
    parser.add_argument("--work", required=True, help="the ECO's work folder")
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--final-log", required=True, help="log of the final report")
    parser.add_argument("--merge-log", required=True, help="log of the GDS merge")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--input-gds", help="GDS of the input database, for the size check; "
                        "left out, the size is not compared")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []
    report = []

    def fail(message):
        failures.append(message)

    work = args.work
    touched = read_touched(os.path.join(work, "touched_nets.txt"))
    lengths = read_lengths(os.path.join(work, "touched_lengths.txt"))
    # Neighbours that the DRC rounds routed again with the touched nets (flow/metal_eco.tcl)
    released_path = os.path.join(work, "released_nets.txt")
    released = []
    if os.path.exists(released_path):
        released = sorted({line for line in read_lines(released_path) if line})
    figures = {}
    for phase in ("apply", "route", "merge", "flow"):
        for key, value in read_figures(os.path.join(work, f"figures_{phase}.txt")).items():
            figures[f"{phase}.{key}"] = value

    # DRC OF THE MERGED DATABASE
    rounds = read_rounds(os.path.join(work, "drc_rounds.txt"))
    markers = read_markers(os.path.join(work, "markers.txt"))
    if not rounds:
        fail("the DRC check of the merged database did not run")
    elif rounds[-1][1]:
        fail(f"{rounds[-1][1]} new DRC markers on touched nets after {len(rounds)} rounds")

    before = Def(os.path.join(work, "input.def"))
    after = Def(args.final_def)
    routed = Def(os.path.join(work, "routed.def"), nets_only=True)

    # CELLS, PORTS AND SUPPLIES
    removed_cells = sorted(set(before.components) - set(after.components))
    added_cells = sorted(set(after.components) - set(before.components))
    changed_cells = sorted(name for name in set(before.components) & set(after.components)
                           if before.components[name] != after.components[name])
    for label, names in (("removed", removed_cells), ("added", added_cells),
                         ("changed (master or placement)", changed_cells)):
        if names:
            fail(f"{len(names)} instances {label}: {' '.join(names[:10])}")
    if before.pins != after.pins:
        fail("the pins (ports) differ from the input")
    if before.specialnets != after.specialnets:
        fail("the special nets (supplies) differ from the input")

    # NETS
    new_nets = sorted(set(after.connections) - set(before.connections))
    lost_nets = sorted(set(before.connections) - set(after.connections))
    common = set(before.connections) & set(after.connections)
    reconnected = {name for name in common if before.connections[name] != after.connections[name]}
    rewired = {name for name in common if before.routing[name] != after.routing[name]}
    rewired |= {name for name in new_nets if after.routing[name]}
    touched_names = set(touched)
    if lost_nets:
        fail(f"{len(lost_nets)} nets removed: {' '.join(lost_nets[:10])}")
    for name in touched_names - set(after.connections):
        fail(f"touched net {name} is not in the final DEF")
    unlisted = sorted((reconnected | set(new_nets)) - touched_names)
    if unlisted:
        fail(f"{len(unlisted)} nets changed their pins without being on the touched list: {' '.join(unlisted[:10])}")
    unchanged_touched = sorted(touched_names - reconnected - set(new_nets))
    if unchanged_touched:
        fail(f"touched nets whose pins did not change: {' '.join(unchanged_touched[:10])}")
    released_names = set(released) - touched_names
    foreign = sorted(rewired - touched_names - released_names)
    if foreign:
        fail(f"{len(foreign)} nets that the description does not touch changed their wiring: {' '.join(foreign[:10])}")
    lost_released = sorted(released_names - set(common))
    if lost_released:
        fail(f"released nets not in both DEFs: {' '.join(lost_released[:10])}")
    released_changed = sorted(released_names & reconnected)
    if released_changed:
        fail(f"released nets changed their pins: {' '.join(released_changed[:10])}")
    property_changes = sorted(name for name in common - touched_names
                              if before.properties[name] != after.properties[name])
    if property_changes:
        fail(f"{len(property_changes)} untouched nets changed their properties: {' '.join(property_changes[:10])}")
    same_route = sorted(touched_names - rewired)
    merge_mismatch = sorted(name for name in touched_names | released_names
                            if name in after.routing and routed.routing.get(name) != after.routing[name])
    if merge_mismatch:
        fail(f"{len(merge_mismatch)} touched nets differ from the router's wiring: {' '.join(merge_mismatch[:10])}")

    released_clocks = sorted(before.clock & released_names)
    if released_clocks:
        fail(f"clock nets released for routing: {' '.join(released_clocks[:10])}")
    untouched = common - touched_names - released_names
    identical = sum(1 for name in untouched if before.routing[name] == after.routing[name])
    clocks = before.clock & untouched
    identical_clocks = sum(1 for name in clocks if before.routing[name] == after.routing[name])

    # GDS
    merge_warnings = []
    for line in read_lines(args.merge_log):
        if re.search(r"warning", line, re.IGNORECASE) and not any(p.search(line) for p in KNOWN_MERGE_WARNINGS):
            merge_warnings.append(line.strip())
    if merge_warnings:
        fail(f"{len(merge_warnings)} unexpected warnings in the GDS merge, first: {merge_warnings[0]}")
    if not os.path.isfile(args.gds):
        raise Missing(args.gds)
    gds_size = os.path.getsize(args.gds)
    gds_line = f"GDS: {args.gds}, {gds_size:,} bytes"
    if args.input_gds:
        if not os.path.isfile(args.input_gds):
            raise Missing(args.input_gds)
        input_size = os.path.getsize(args.input_gds)
        ratio = gds_size / input_size - 1
        gds_line += f", {ratio * 100:+.3f}% against the input's {input_size:,}"
        if abs(ratio) > GDS_SIZE_TOLERANCE:
            fail(f"the GDS differs in size from the input's by {ratio * 100:+.2f}% "
                 f"(more than {GDS_SIZE_TOLERANCE * 100:.1f}%): vias or cells may be missing")
    else:
        gds_line += ", size not compared (no input GDS given)"

    # TIMING FROM THE FINAL REPORT
    timing = [line.strip() for line in read_lines(args.final_log) if line.startswith("timing:")]
    if not timing:
        fail("the final report has no timing summary")

    # REPORT
    total_before = sum(touched.values())
    total_after = sum(lengths.get(name, 0.0) for name in touched)
    report.append(f"METAL-ONLY ECO {args.name}")
    report.append(f"description: {args.description}")
    report.append(f"input database: {args.input_db}")
    report.append(f"steps: {figures.get('apply.steps')} ({figures.get('apply.new_nets')} net, "
                  f"{figures.get('apply.cuts')} cut, {figures.get('apply.connects')} connect, "
                  f"{figures.get('apply.moves')} move)")
    report.append("")
    report.append(f"nets touched by the description (pin set changed): {len(touched_names)}")
    report.append(f"neighbours routed again to clear DRC markers with touched nets: {len(released_names)}"
                  + (f" ({' '.join(sorted(released_names))})" if released_names else ""))
    report.append(f"nets whose wiring changed: {len(rewired)}, all of them touched or released: "
                  f"{'yes' if not foreign else 'NO, ' + str(len(foreign)) + ' others'}")
    if same_route:
        report.append(f"touched nets with the same wiring as before (no wire to route): {' '.join(same_route)}")
    report.append(f"untouched nets bit-identical in the DEF: {identical} of {len(untouched)} "
                  f"(clock nets {identical_clocks} of {len(clocks)})")
    report.append(f"instances identical (name, master, status, location, orientation): "
                  f"{len(before.components) - len(changed_cells) - len(removed_cells)} of "
                  f"{len(before.components)}; added {len(added_cells)}")
    report.append(f"ports identical: {'yes' if before.pins == after.pins else 'NO'}; "
                  f"supply nets identical: {'yes' if before.specialnets == after.specialnets else 'NO'}")
    report.append(f"merged wiring equal to the router's: "
                  f"{'yes' if not merge_mismatch else 'NO, ' + str(len(merge_mismatch)) + ' nets'}")
    report.append("")
    report.append(f"wire length of the touched nets: {total_before:.3f} um before, {total_after:.3f} um after, "
                  f"{total_after - total_before:+.3f} um")
    report.append(f"  {'net':<50} {'before um':>10} {'after um':>10} {'change':>10}")
    for name in sorted(touched):
        old, new = touched[name], lengths.get(name, 0.0)
        report.append(f"  {name:<50} {old:>10.3f} {new:>10.3f} {new - old:>+10.3f}")
    report.append("")
    report.append(f"held as special wiring while routing: {figures.get('route.held_nets')} nets "
                  f"({figures.get('route.held_clock_nets')} clock nets, {figures.get('route.held_boxes')} shapes)")
    report.append(f"detailed route, last round: {figures.get('route.drc_markers')} DRC markers, "
                  f"{figures.get('route.unrouted_touched')} touched nets unrouted, "
                  f"{figures.get('route.drc_obstructions')} obstructions from the DRC of earlier rounds")
    rule_layers = figures.get("route.antenna_rule_layers")
    report.append(f"antenna check of the touched nets: {figures.get('route.antenna_violations')} violations"
                  + (" (the technology LEF has no antenna rule, so the check cannot find any)"
                     if rule_layers == "0" else f" (antenna rules on {rule_layers} layers)"))
    report.append(f"DRC of the input (check_drc around the nets that the description reaches): "
                  f"{figures.get('apply.drc_input_markers')} markers")
    report.append("DRC of the merged database (check_drc around the input's box and the touched nets):")
    for number, touched_markers, untouched_markers, input_markers, seconds, box in rounds:
        report.append(f"  round {number}: {touched_markers} new markers on touched nets, {untouched_markers} new among "
                      f"untouched nets alone, {input_markers} of the input, {seconds:.1f} s, "
                      f"box ({box[0]:.3f} {box[1]:.3f}) - ({box[2]:.3f} {box[3]:.3f}) um")
        for marker in markers:
            if int(marker[0]) == number and marker[1] != "input":
                report.append(f"    {marker[1]:<9} {marker[2]}/{marker[3]}: {marker[8]} at "
                              f"({marker[4]}, {marker[5]}) - ({marker[6]}, {marker[7]}) um")
    if rounds:
        report.append(f"  final: {rounds[-1][1]} new markers on touched nets, {rounds[-1][2]} new among untouched "
                      f"nets alone, {rounds[-1][3]} of the input")
    report.append(gds_line)
    report.append("")
    report.append("timing of the final report:")
    report.extend(f"  {line}" for line in timing)
    report.append("")
    seconds = [
        ("apply (read, check, patch, write)", figures.get("apply.seconds")),
        ("  of which DRC of the input", figures.get("apply.drc_seconds")),
        ("route, last round (session from DEF)", figures.get("route.seconds")),
        ("  of which holding the nets", figures.get("route.hold_seconds")),
        ("  of which global route", figures.get("route.grt_seconds")),
        ("  of which detailed route", figures.get("route.drt_seconds")),
        ("merge, last round", figures.get("merge.seconds")),
        ("DRC of the merged database, all rounds", sum(entry[4] for entry in rounds) if rounds else None),
        ("final report (ORFS do-6_report)", span(figures, "before_final_report", "before_gds")),
        ("GDS (ORFS do-gds)", span(figures, "before_gds", "before_report")),
        ("whole stage, to this report", figures.get("flow.before_report")),
    ]
    report.append("run time:")
    for label, value in seconds:
        report.append(f"  {label:<40} {float(value):8.1f} s" if value is not None else f"  {label:<40}      n/a")
    report.append("")
    if failures:
        report.append("RESULT: FAIL")
        report.extend(f"  {message}" for message in failures)
    else:
        report.append("RESULT: PASS")
    with open(args.out, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Missing as missing:
        print(f"metal eco report: {missing} is missing", file=sys.stderr)
        sys.exit(2)
    except ValueError as error:
        print(f"metal eco report: {error}", file=sys.stderr)
        sys.exit(2)
