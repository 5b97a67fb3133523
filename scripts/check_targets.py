#!/usr/bin/env python3
"""Targets of the routed layout that sign-off does not measure."""

import argparse
import collections
import os
import re
import sys

TARGET_UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.005
MAX_SLVT_SHARE = 0.28
# Standard-cell power and hold cells are targets of release 2.0 of the 32-bank engine; the derivative
# has none, so its tables are read and reported only.
TABLE_TARGETS = {"demotion_engine": {"power_mw": 23.2, "hold_cells": 1800}, "demotion_engine_16": None}
THRESHOLDS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_R": "RVT"}
CLOCKS = ("clk", "apb_clk")
CORNERS = ("slow", "fast")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class Unreadable(Exception):
    pass


results = []


def record(status, name, text):
    results.append(status)
    print(f"check_targets: {status:4s} {name}: {text}")


def plain(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_lef_blocks(paths):
    """Macros of CLASS BLOCK, the SRAMs; every other macro is a standard cell."""
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
    return blocks


def threshold(master):
    return next((name for suffix, name in THRESHOLDS.items() if master.endswith(suffix)), None)


def def_statements(path, sections):
    """Statements of the named DEF sections, and the lines outside them that the check needs."""
    found = {section: [] for section in sections}
    header = []
    current = None
    statement = ""
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if current is None:
                words = text.split()
                if words and words[0] in sections and len(words) == 3 and words[2] == ";":
                    current = words[0]
                elif words and words[0] in ("UNITS", "DIEAREA", "ROW", "DESIGN"):
                    header.append(text)
                if all(found[section] for section in sections) and words[:1] == ["NETS"]:
                    break
                continue
            if text == f"END {current}":
                if statement:
                    raise Unreadable(f"{path}:{number}: {current} ends inside a statement")
                current = None
                continue
            statement += " " + text
            if text.endswith(";"):
                found[current].append((number, statement.strip()))
                statement = ""
    for section in sections:
        if not found[section]:
            raise Unreadable(f"{path} has no {section}")
    return header, found


def pin_center(statement):
    placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    layer = re.search(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    if not placed or not layer:
        return None
    x, y = int(placed.group(1)), int(placed.group(2))
    orientation = placed.group(3)
    x0, y0, x1, y1 = (int(layer.group(i)) for i in range(2, 6))
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    turn = {"N": (cx, cy), "S": (-cx, -cy), "W": (-cy, cx), "E": (cy, -cx),
            "FN": (-cx, cy), "FS": (cx, -cy), "FW": (cy, cx), "FE": (-cy, -cx)}
    if orientation not in turn:
        return None
    dx, dy = turn[orientation]
    return layer.group(1), x + dx, y + dy


def read_layout(path, lef_sizes):
    header, sections = def_statements(path, ("COMPONENTS", "PINS"))
    units = None
    rows = []
    for text in header:
        words = text.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "ROW":
            # ROW name site x y orient DO nx BY ny STEP sx sy ;
            if len(words) < 14 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                raise Unreadable(f"{path}: row not understood: {text}")
            rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
    if units is None or not rows:
        raise Unreadable(f"{path} has no units or no rows")

    # core from the rows, each as high as the pitch of the rows
    heights = sorted({r[1] for r in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
    if row_height <= 0:
        raise Unreadable(f"{path}: the rows give no row height")
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + row_height)

    components = []
    for number, statement in sections["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?", statement)
        if not match:
            raise Unreadable(f"{path}:{number}: component not understood: {statement[:120]}")
        name, master, status, x, y, orientation = match.groups()
        if master not in lef_sizes:
            raise Unreadable(f"{path}:{number}: no LEF size for {master}")
        components.append((plain(name), master, status, x and int(x), y and int(y), orientation))

    pins = {}
    supplies = set()
    for number, statement in sections["PINS"]:
        name = re.match(r"- (\S+) ", statement)
        if not name:
            raise Unreadable(f"{path}:{number}: pin not understood: {statement[:120]}")
        if "+ USE POWER" in statement or "+ USE GROUND" in statement:
            supplies.add(plain(name.group(1)))
            continue
        center = pin_center(statement)
        if center is None:
            raise Unreadable(f"{path}:{number}: pin {name.group(1)} has no place or shape")
        layer, x, y = center
        pins[plain(name.group(1))] = (layer, x / units, y / units)
    return units, core, components, pins, supplies


def first_cell_area(floorplan_script):
    with open(floorplan_script) as source:
        match = re.search(r"^set first_cell_area ([0-9.]+)$", source.read(), re.M)
    if not match:
        raise Unreadable(f"no first_cell_area in {floorplan_script}")
    return float(match.group(1))


def check_utilization(units, core, components, lef_sizes, blocks, first_area):
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    macro_area = sum(lef_sizes[m][0] * lef_sizes[m][1] for _, m, *_ in components if m in blocks)
    cell_area = sum(lef_sizes[m][0] * lef_sizes[m][1] for _, m, *_ in components
                    if m not in blocks and not FILL.match(m))
    starting = (first_area + macro_area) / core_area
    status = "PASS" if abs(starting - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE else "FAIL"
    record(status, "starting utilization",
           f"{100 * starting:.1f}% ({first_area:.1f} um2 of the first synthesis and {macro_area:.1f} um2 of macros "
           f"in a core of {core_area:.1f} um2), target {100 * TARGET_UTILIZATION:.0f}%")
    print(f"check_targets:      routed utilization {100 * (cell_area + macro_area) / core_area:.1f}% "
          f"(cells and taps {cell_area:.1f} um2, without fill and decap)")


def check_threshold_mix(components, blocks):
    cells = [m for _, m, *_ in components if m not in blocks and not PHYSICAL.match(m)]
    if not cells:
        raise Unreadable("no standard cells in the layout")
    counts = collections.Counter(threshold(m) for m in cells)
    mix = ", ".join(f"{name} {counts[name]}" for name in THRESHOLDS.values())
    share = counts["SLVT"] / len(cells)
    record("PASS" if share <= MAX_SLVT_SHARE else "FAIL", "SLVT share",
           f"{100 * share:.1f}% ({counts['SLVT']} of {len(cells)} cells without taps, fill and decap: {mix}), at most "
           f"{100 * MAX_SLVT_SHARE:.0f}%")

    # A cell of no known threshold would leave the share above unchecked.
    unknown = sorted({m for m in cells if threshold(m) is None})
    if unknown:
        record("FAIL", "thresholds", f"{counts[None]} cells of no known threshold, such as {unknown[0]}")


def read_power_table(path, layout_cells):
    """Standard-cell power of the power table of make analysis, which must be of this layout."""
    if not os.path.isfile(path):
        raise Unreadable(f"no power table {path}; make analysis writes it")
    with open(path) as source:
        lines = source.read().splitlines()
    if lines[:1] != ["Power by group and kind, routed layout"]:
        raise Unreadable(f"{path} does not begin as the power table of make analysis")
    totals = [match for match in (re.match(r"^total +(\d+) ", line) for line in lines) if match]
    standard = [match for match in (re.match(r"^Standard cells draw (\d+\.\d+) mW,", line) for line in lines) if match]
    if len(totals) != 1 or len(standard) != 1:
        raise Unreadable(f"{path} has {len(totals)} total rows and {len(standard)} lines of standard-cell power, "
                         "not one each")
    if int(totals[0].group(1)) != layout_cells:
        raise Unreadable(f"{path} counts {totals[0].group(1)} cells, and the layout holds {layout_cells}, "
                         "so the table is of another layout")
    return float(standard[0].group(1))


def read_hold_table(path):
    """Hold cells of all causes in the hold table of make analysis."""
    if not os.path.isfile(path):
        raise Unreadable(f"no hold table {path}; make analysis writes it")
    with open(path) as source:
        lines = source.read().splitlines()
    if lines[:1] != ["Hold cells by cause, routed layout"]:
        raise Unreadable(f"{path} does not begin as the hold table of make analysis")
    rows = [match for match in (re.match(r"^all +(\d+) +\d+\.\d+ ", line) for line in lines) if match]
    if len(rows) != 1:
        raise Unreadable(f"{path} has {len(rows)} rows of all causes, not one")
    return int(rows[0].group(1))


def check_analysis_tables(power_table, hold_table, layout_cells, design):
    # Either table failing to read fails its own target, and the other is still checked.
    targets = TABLE_TARGETS[design]
    try:
        power = read_power_table(power_table, layout_cells)
        text = f"{power:.3f} mW at TT with the workload activity ({power_table})"
        if targets is None:
            print(f"check_targets: FIGURE standard-cell power: {text}, no target for {design}")
        else:
            record("PASS" if power <= targets["power_mw"] else "FAIL", "standard-cell power",
                   f"{text}, at most {targets['power_mw']} mW")
    except (Unreadable, OSError, ValueError) as error:
        record("FAIL", "standard-cell power", f"not read: {error}")
    try:
        cells = read_hold_table(hold_table)
        text = f"{cells} of all causes ({hold_table})"
        if targets is None:
            print(f"check_targets: FIGURE hold cells: {text}, no target for {design}")
        else:
            record("PASS" if cells <= targets["hold_cells"] else "FAIL", "hold cells",
                   f"{text}, at most {targets['hold_cells']}")
    except (Unreadable, OSError, ValueError) as error:
        record("FAIL", "hold cells", f"not read: {error}")


def read_latency(path):
    """Earliest and latest clock pin arrival of each clock, rising and falling."""
    figures = {}
    clock = edge = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text or set(text) == {"-"} or text.split() == ["min", "max"] or re.match(r"^\[INFO [A-Z]+-\d+\] ", text):
                continue
            if re.match(r"^Clock \S+$", text):
                clock = text.split()[1]
                continue
            if re.match(r"^(rise|fall) -> (rise|fall)$", text):
                edge = text.split()[0]
                continue
            if re.match(r"^-?[0-9.]+ +-?[0-9.]+ source latency$", text):
                continue
            if re.match(r"^-?[0-9.]+ +network latency \S+$", text) or re.match(r"^-?[0-9.]+ +skew$", text):
                continue
            latency = re.match(r"^(-?[0-9.]+) +(-?[0-9.]+) latency$", text)
            if latency and clock and edge:
                figures[(clock, edge)] = (float(latency.group(1)), float(latency.group(2)))
                continue
            raise Unreadable(f"{path}:{number}: not understood: {text}")
    return figures


def read_skew(path):
    figures = {}
    clock = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text or set(text) == {"-"} or re.match(r"^\[INFO [A-Z]+-\d+\] ", text):
                continue
            if re.match(r"^Clock \S+$", text):
                clock = text.split()[1]
                continue
            if re.match(r"^-?[0-9.]+ +(source latency|target latency) \S+ [v^]$", text) or \
               re.match(r"^-?[0-9.]+ +(clock uncertainty|CRPR)$", text):
                continue
            skew = re.match(r"^(-?[0-9.]+) +setup skew$", text)
            if skew and clock:
                figures[clock] = float(skew.group(1))
                continue
            raise Unreadable(f"{path}:{number}: not understood: {text}")
    return figures


def report_clocks(reports):
    # No target in the specification bounds these, so they are figures, and only a missing one fails.
    for corner in CORNERS:
        latency = read_latency(os.path.join(reports, f"latency.{corner}.txt"))
        skew = read_skew(os.path.join(reports, f"skew.{corner}.txt"))
        for clock in CLOCKS:
            if (clock, "rise") not in latency or clock not in skew:
                raise Unreadable(f"no latency or skew of {clock} at the {corner} corner in {reports}")
            early, late = latency[(clock, "rise")]
            print(f"check_targets: FIGURE {clock} at {corner}: insertion delay {early:.1f} to {late:.1f} ps, "
                  f"spread {late - early:.1f} ps, setup skew {skew[clock]:.1f} ps (with uncertainty and CRPR)")


def read_pin_order(path):
    """Layer, place, edge and place in order of each pin of the hand-off list."""
    pins = {}
    header_seen = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            fields = text.split("\t")
            if fields == ["edge", "order", "pin", "layer", "x", "y"]:
                header_seen = True
                continue
            if not header_seen or len(fields) != 6 or fields[0] not in ("north", "south", "west", "east") \
                    or not fields[1].isdigit():
                raise Unreadable(f"{path}:{number}: not understood: {text}")
            edge, order, name, layer, x, y = fields
            pins[plain(name)] = (layer, float(x), float(y), edge, int(order))
    if not header_seen:
        raise Unreadable(f"{path} has no header line")
    return pins


def read_macro_placement(path):
    macros = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.match(r"^place_macro -macro_name \{?([^ }]+)\}? -location \{(-?[0-9.]+) (-?[0-9.]+)\} "
                             r"-orientation (\S+)(?: -exact)?$", text)
            if not match:
                raise Unreadable(f"{path}:{number}: not understood: {text}")
            macros[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)), match.group(4))
    return macros


def edge_order(pins, die):
    """Pin names along each edge: north and south from west to east, west and east from south to north."""
    edges = {"north": [], "south": [], "west": [], "east": []}
    for name, (_, x, y) in pins.items():
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        edges[edge].append((x if edge in ("north", "south") else y, name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def check_pin_order(path, layout_pins, supplies, die):
    order = edge_order(layout_pins, die)
    counts = ", ".join(f"{len(names)} {edge}" for edge, names in order.items())
    if not os.path.exists(path):
        record("FAIL", "pin order", f"no hand-off file {path}; the layout has {len(layout_pins)} pins ({counts})")
        return
    handoff = {name: place for name, place in read_pin_order(path).items() if name not in supplies}
    place_in_order = {name: (edge, index) for edge, names in order.items() for index, name in enumerate(names)}
    missing = sorted(set(layout_pins) - set(handoff))
    extra = sorted(set(handoff) - set(layout_pins))
    moved = sorted(name for name in set(layout_pins) & set(handoff)
                   if handoff[name][0] != layout_pins[name][0]
                   or abs(handoff[name][1] - layout_pins[name][1]) > 0.0015
                   or abs(handoff[name][2] - layout_pins[name][2]) > 0.0015)
    reordered = sorted(name for name in set(layout_pins) & set(handoff) if handoff[name][3:] != place_in_order[name])
    problems = []
    if missing:
        problems.append(f"{len(missing)} layout pins missing, such as {missing[0]}")
    if extra:
        problems.append(f"{len(extra)} pins not in the layout, such as {extra[0]}")
    if moved:
        problems.append(f"{len(moved)} pins elsewhere, such as {moved[0]} at {handoff[moved[0]][:3]} "
                        f"against {layout_pins[moved[0]]}")
    if reordered:
        problems.append(f"{len(reordered)} pins out of order, such as {reordered[0]} {handoff[reordered[0]][3:]} "
                        f"against {place_in_order[reordered[0]]}")
    if problems:
        record("FAIL", "pin order", f"{path} against the layout: " + "; ".join(problems))
    else:
        record("PASS", "pin order", f"{len(handoff)} pins of {path} on the layout's layers, places and order ({counts})")


def check_macro_placement(path, components, units, blocks):
    layout = {name: (x / units, y / units, DEF_ORIENTATIONS.get(orientation, orientation))
              for name, master, status, x, y, orientation in components if master in blocks}
    if not os.path.exists(path):
        record("FAIL", "macro placement", f"no hand-off file {path}; the layout has {len(layout)} macros")
        return
    handoff = read_macro_placement(path)
    problems = []
    missing = sorted(set(layout) - set(handoff))
    extra = sorted(set(handoff) - set(layout))
    if missing:
        problems.append(f"{len(missing)} layout macros missing, such as {missing[0]}")
    if extra:
        problems.append(f"{len(extra)} macros not in the layout, such as {extra[0]}")
    for name in sorted(set(layout) & set(handoff)):
        x, y, orientation = handoff[name]
        lx, ly, lorientation = layout[name]
        if abs(x - lx) > 0.0005 or abs(y - ly) > 0.0005 or orientation != lorientation:
            problems.append(f"{name} at {x} {y} {orientation} against {lx} {ly} {lorientation} in the layout")
    if problems:
        record("FAIL", "macro placement", f"{path} against the layout: " + "; ".join(problems[:4])
               + (f"; {len(problems) - 4} more" if len(problems) > 4 else ""))
    else:
        record("PASS", "macro placement", f"{len(handoff)} macros of {path} at the layout's places and orientations")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, choices=sorted(TABLE_TARGETS), help="the block of the layout")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan-script", required=True)
    parser.add_argument("--clock-reports", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--macro-placement", required=True)
    parser.add_argument("--power-table", help="power table of make analysis")
    parser.add_argument("--hold-table", help="hold table of make analysis")
    args = parser.parse_args()
    if (args.power_table is None) != (args.hold_table is None):
        parser.error("give both tables of make analysis, or neither")

    try:
        for path in [args.layout, args.floorplan_script, *args.lef]:
            if not os.path.isfile(path):
                raise Unreadable(f"missing input {path}")
        lef_sizes = read_lef_sizes(args.lef)
        blocks = read_lef_blocks(args.lef)
        print(f"check_targets: reading {args.layout}")
        units, core, components, pins, supplies = read_layout(args.layout, lef_sizes)
        die_match = None
        with open(args.layout) as source:
            for line in source:
                design = re.match(r"^DESIGN (\S+) ;", line)
                if design and design.group(1) != args.design:
                    raise Unreadable(f"{args.layout} holds {design.group(1)}, not {args.design}")
                die_match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
                if die_match:
                    break
        if not die_match:
            raise Unreadable(f"{args.layout} has no rectangular die area")
        die = [int(value) / units for value in die_match.groups()]
        print(f"check_targets: {len(components)} components, {len(pins)} signal pins")

        check_utilization(units, core, components, lef_sizes, blocks, first_cell_area(args.floorplan_script))
        check_threshold_mix(components, blocks)
        report_clocks(args.clock_reports)
        check_pin_order(args.pin_order, pins, supplies, die)
        check_macro_placement(args.macro_placement, components, units, blocks)
        if args.power_table is None:
            print("check_targets: standard-cell power and hold cells left to the run with the analysis tables")
        else:
            check_analysis_tables(args.power_table, args.hold_table, len(components), args.design)
    except (Unreadable, OSError, ValueError) as error:
        record("FAIL", "input", str(error))

    failed = results.count("FAIL")
    print(f"check_targets: {'FAILED, ' + str(failed) + ' targets missed or unread' if failed else 'PASSED'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
