#!/usr/bin/env python3
# Analysis tables of a routed layout

import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

HOLD_MARGIN_PS = 10.0
PORT_GROUPS = ("acc0", "acc1", "rd", "wr", "remap", "apb", "scan")
TABLE = ""


class AnalysisError(Exception):
    pass


def fail(message):
    raise AnalysisError(message)


def say(message):
    print(f"analysis_{TABLE}: {message}", flush=True)


# TSV files written by the layout scripts, each with its header line
def read_tsv(path, columns, allow_empty=False):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty input {path}")
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in columns if column not in header]
        if missing:
            fail(f"{path} lacks the columns {', '.join(missing)}")
        rows = []
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            rows.append(dict(zip(header, fields)))
    if not rows and not allow_empty:
        fail(f"{path} holds a header and no rows")
    return rows


def number(row, column, path):
    text = row[column]
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: '{text}' in column {column} of {row.get('instance', row)} is no number")


def optional_number(text):
    if text in ("-", "INF", "Inf"):
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"'{text}' is neither a number nor a mark of no value")


# Instances of the synthesized netlist, name to cell, for the cells that the libraries hold.
def read_synthesis(path, masters):
    path = Path(path)
    if not path.is_file():
        fail(f"missing input {path}")
    instance = re.compile(r"^\s+(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    cells = {}
    with path.open() as handle:
        for line in handle:
            match = instance.match(line)
            if not match:
                continue
            master, name = match.groups()
            if master not in masters:
                fail(f"{path} instantiates {master} ({name}), which no library of the layout holds")
            cells[name.lstrip("\\")] = master
    if not cells:
        fail(f"{path} holds no cell instances")
    return cells


def base_name(master):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "", master)


def threshold(master):
    match = re.search(r"_ASAP7_75t_(L|SL|R)$", master)
    return {"L": "LVT", "SL": "SLVT", "R": "RVT"}[match.group(1)] if match else "-"


# The floorplan's scan step makes each DFFHQNx1 to x3 the SDFH twin of the same drive and threshold.
def scan_twin(master):
    match = re.match(r"^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$", master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else master


def port_group(port):
    prefix = port.split("_", 1)[0]
    return f"{prefix}_*" if prefix in PORT_GROUPS else "other ports"


def hold_cause(row):
    start, end, load_class = row["start"], row["end"], row["load_class"]
    if end.startswith("SRAM ") or re.match(r"(input port to )?(state SRAM|fakeregfile)", load_class):
        return "SRAM inputs"
    if start.startswith("port "):
        return f"input port {port_group(start.split(' ', 1)[1])}"
    if end.startswith("port ") or load_class == "output port":
        return "output port"
    if start.startswith("SRAM "):
        return "SRAM read paths"
    if end == "register SI" or load_class == "scan input":
        return "scan links"
    if start.startswith("register") and end.startswith("register"):
        return "register to register"
    if start == "-":
        return "no hold path"
    return f"other ({end})"


# Cells of the layout with their class, from the layout scripts' outputs and synthesis
class Layout:
    def __init__(self, analysis, build):
        self.analysis = Path(analysis)
        self.build = Path(build)
        cells_path = self.analysis / "slack_cells.tsv"
        self.cells = read_tsv(cells_path, ["instance", "master", "type", "area_um2", "clock", "register", "setup_slack_ps"])
        for cell in self.cells:
            cell["area"] = number(cell, "area_um2", cells_path)
            cell["slack"] = optional_number(cell["setup_slack_ps"])
        self.by_name = {cell["instance"]: cell for cell in self.cells}
        if len(self.by_name) != len(self.cells):
            fail(f"{cells_path} names an instance twice")
        masters_path = self.analysis / "slack_masters.tsv"
        self.masters = {row["master"]: number(row, "area_um2", masters_path)
                        for row in read_tsv(masters_path, ["master", "type", "area_um2"])}
        self.synthesis = read_synthesis(self.build / "synth.v", self.masters)
        hold_path = self.analysis / "hold_cells.tsv"
        self.holds = read_tsv(hold_path, ["instance", "master", "load_class", "start", "end", "end_pin",
                                          "hold_slack_ps", "capture_ps", "launch_ps", "delay_ps", "driver"],
                              allow_empty=True)
        for row in self.holds:
            if row["instance"] not in self.by_name:
                fail(f"{hold_path} names {row['instance']}, which the layout does not hold")
            row["cause"] = hold_cause(row)
            row["slack"] = optional_number(row["hold_slack_ps"])
            row["delay"] = number(row, "delay_ps", hold_path)
        self.hold_by_name = {row["instance"]: row for row in self.holds}
        for cell in self.cells:
            cell["class"], cell["group"] = self.classify(cell)

    # class for the cell table and group for the power table
    def classify(self, cell):
        name, master, kind = cell["instance"], cell["master"], cell["type"]
        if kind == "CORE_SPACER":
            return "fill and decap", "taps and fill"
        if kind == "CORE_WELLTAP":
            return "taps and end caps", "taps and fill"
        if kind == "BLOCK":
            return "SRAM macros", "SRAM macros"
        if name.startswith("spare_"):
            return "spare cells", "spare cells"
        if name in self.hold_by_name:
            return f"hold: {self.hold_by_name[name]['cause']}", "hold cells"
        if name.startswith("clkbuf_sram_"):
            return "clock: SRAM clock buffers", "clock network"
        if name.startswith("clkbuf_"):
            return "clock: tree buffers", "clock network"
        if master.startswith("ICGx8DC"):
            return "clock: SRAM clock gates", "clock network"
        if master.startswith("ICG"):
            return "clock: clock gates", "clock network"
        if cell["clock"] == "1":
            return "clock: other cells driving clocks", "clock network"
        if re.fullmatch(r"(input|output)\d+", name):
            return "port buffers", "port buffers"
        if re.fullmatch(r"(rebuffer|load_slew)\d+", name):
            return "repair: buffers", "repair buffers"
        if re.fullmatch(r"remap\d+", name):
            return "repair: rebuilt logic", "combinational logic"
        group = "registers" if cell["register"] == "1" else "combinational logic"
        if name in self.synthesis:
            expected = scan_twin(self.synthesis[name])
            if master == expected:
                if kind.startswith("CORE_TIE"):
                    return "function: tie cells", group
                return ("function: registers" if group == "registers" else "function: logic"), group
            if base_name(master) == base_name(expected):
                return "resized: threshold only", group
            return "resized: drive", group
        if kind.startswith("CORE_TIE"):
            return "repair: tie cells split per load", "combinational logic"
        return "other: name from no known step", group

    def power(self, file):
        path = self.analysis / file
        rows = read_tsv(path, ["instance", "master", "internal_w", "switching_w", "leakage_w"])
        powers = {}
        for row in rows:
            powers[row["instance"]] = tuple(number(row, column, path) for column in ("internal_w", "switching_w", "leakage_w"))
        missing = [cell["instance"] for cell in self.cells if cell["instance"] not in powers]
        if missing:
            fail(f"{path} lacks {len(missing)} cells of the layout, such as {missing[0]}")
        return powers


def write_table(path, lines):
    Path(path).write_text("\n".join(lines) + "\n")
    say(f"wrote {path}")


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


# Power by group and kind at the sign-off's corner, with its activity
def power_table(layout, options):
    signoff = Path(options.signoff)
    report_path = signoff / "report.json"
    if not report_path.is_file():
        fail(f"missing input {report_path}")
    try:
        report = json.loads(report_path.read_text())
        figures = report["figures"]
        total_text = next(item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total")
    except (json.JSONDecodeError, KeyError, StopIteration, TypeError) as error:
        fail(f"{report_path} has no power section to read ({error})")
    signoff_figures = {}
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"{report_path} has no figure {key}")
        signoff_figures[key] = float(figures[key])
    match = re.search(r"mode (\w+), corner (\w+)", total_text)
    if not match:
        fail(f"{report_path}: can't read the mode and corner from '{total_text}'")
    mode, corner = match.groups()
    if corner != "TT":
        fail(f"the sign-off took power at corner {corner}, and this table is measured at TT")

    limits_path = Path(options.limits)
    if not limits_path.is_file():
        fail(f"missing input {limits_path}")
    try:
        limits = tomllib.loads(limits_path.read_text())
        adders = limits["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"{limits_path} has no [power] macro_mw table ({error})")

    groups_path = layout.analysis / "power_groups.tsv"
    tool_groups = {}
    for row in read_tsv(groups_path, ["layout", "group", "internal_w", "switching_w", "leakage_w", "total_w"]):
        if row["layout"] == "settings":
            annotated, pins = int(row["internal_w"]), int(row["switching_w"])
            continue
        tool_groups[(row["layout"], row["group"])] = number(row, "total_w", groups_path) * 1e3
    powers = layout.power("power_cells.tsv")
    powers_rvt = layout.power("power_cells_rvt.tsv")

    order = ["SRAM macros", "clock network", "registers", "combinational logic", "hold cells", "port buffers",
             "repair buffers", "spare cells", "taps and fill"]
    sums = {group: [0.0, 0.0, 0.0] for group in order}
    sums_rvt = {group: 0.0 for group in order}
    counts = collections.Counter()
    adder_mw = 0.0
    for cell in layout.cells:
        group = cell["group"]
        counts[group] += 1
        for kind in range(3):
            sums[group][kind] += powers[cell["instance"]][kind] * 1e3
        sums_rvt[group] += sum(powers_rvt[cell["instance"]]) * 1e3
        if cell["type"] == "BLOCK":
            if cell["master"] not in adders:
                fail(f"{limits_path} gives no macro_mw for {cell['master']}")
            adder_mw += float(adders[cell["master"]])

    total = [sum(sums[group][kind] for group in order) for kind in range(3)]
    measured = sum(total) + adder_mw
    signoff_total = signoff_figures["power_mw"]
    lines = [
        "Power by group and kind, routed layout",
        f"corner TT (the sign-off's, mode {mode}), cells of {layout.build / 'route.odb'}, wires of "
        f"{layout.build / 'route.spef'},",
        f"activity of the sign-off's workload run {signoff / 'activity' / 'activity.tcl'} on {annotated} of {pins} pins",
        "",
        f"{'group':<24}{'cells':>8}{'internal':>11}{'switching':>11}{'leakage':>10}{'total':>10}{'share':>8}"
        f"{'RVT':>10}",
        f"{'':<24}{'':>8}{'mW':>11}{'mW':>11}{'mW':>10}{'mW':>10}{'%':>8}{'mW':>10}",
    ]
    for group in order:
        internal, switching, leakage = sums[group]
        lines.append(f"{group:<24}{counts[group]:>8}{internal:>11.3f}{switching:>11.3f}{leakage:>10.3f}"
                     f"{internal + switching + leakage:>10.3f}{percent(internal + switching + leakage, measured):>8.1f}"
                     f"{sums_rvt[group]:>10.3f}")
    lines.append(f"{'macro figures (limits)':<24}{'':>8}{'':>11}{'':>11}{'':>10}{adder_mw:>10.3f}"
                 f"{percent(adder_mw, measured):>8.1f}{adder_mw:>10.3f}")
    total_rvt = sum(sums_rvt.values()) + adder_mw
    lines.append(f"{'total':<24}{len(layout.cells):>8}{total[0]:>11.3f}{total[1]:>11.3f}{total[2]:>10.3f}"
                 f"{measured:>10.3f}{100.0:>8.1f}{total_rvt:>10.3f}")
    standard = sum(sum(sums[group]) for group in order if group != "SRAM macros")
    standard_rvt = sum(sums_rvt[group] for group in order if group != "SRAM macros")
    lines += [
        "",
        f"Standard cells draw {standard:.3f} mW, {percent(standard, measured):.1f}% of the total. The RVT column swaps the "
        f"cells that the setup what-if kept at RVT:",
        f"standard cells {standard_rvt:.3f} mW ({standard_rvt - standard:+.3f} mW, {percent(standard_rvt - standard, standard):+.1f}%).",
        f"The macro figures are the sign-off's macro_mw of {limits_path}, added to each macro as the sign-off adds them.",
        "",
        "Against the sign-off",
        f"{'figure':<24}{'measured':>10}{'sign-off':>10}{'difference':>12}",
    ]
    compare = [
        ("total", measured, signoff_total),
        ("internal", total[0], signoff_figures["internal_power_mw"]),
        ("switching", total[1], signoff_figures["switching_power_mw"]),
        ("leakage", total[2], signoff_figures["leakage_power_mw"]),
        ("clock (tool group)", tool_groups[("base", "clock")], signoff_figures["clock_power_mw"]),
        ("sequential (tool group)", tool_groups[("base", "sequential")], signoff_figures["sequential_power_mw"]),
        ("combinational (tool)", tool_groups[("base", "combinational")], signoff_figures["combinational_power_mw"]),
        ("macro (tool group)", tool_groups[("base", "macro")] + adder_mw, signoff_figures["macro_power_mw"]),
    ]
    for label, mine, theirs in compare:
        lines.append(f"{label:<24}{mine:>10.3f}{theirs:>10.3f}{mine - theirs:>+12.3f}")
    difference = percent(measured - signoff_total, signoff_total)
    verdict = "within" if abs(difference) <= 1.0 else "OUTSIDE"
    lines += [
        "",
        f"The total differs from the sign-off's power_mw by {measured - signoff_total:+.3f} mW ({difference:+.2f}%), "
        f"{verdict} 1%.",
        "The sign-off extracts the layout again with its own via resistances, and this table takes the flow's route.spef,",
        "so the switching power differs most.",
        "",
        *register_lines(layout, powers),
    ]
    write_table(options.out, lines)


# Registers of the core clock by their clock gate and by how often their output changes
def register_rows(layout):
    path = layout.analysis / "power_registers.tsv"
    rows = read_tsv(path, ["instance", "master", "gated", "clock_density", "output_density", "feedback_gate"])
    peak = max(number(row, "clock_density", path) for row in rows)
    for row in rows:
        clock = number(row, "clock_density", path)
        row["rate"] = number(row, "output_density", path) / (clock / 2) if clock > 0 else 0.0
        row["free"] = row["gated"] == "0" and clock > 0.5 * peak
        row["enable"] = "$_DFFE_" in row["instance"]
        if row["rate"] == 0:
            row["band"] = "never"
        elif row["rate"] < 0.01:
            row["band"] = "under 1%"
        elif row["rate"] < 0.1:
            row["band"] = "1 to 10%"
        else:
            row["band"] = "10% or more"
    return rows


def register_lines(layout, powers):
    rows = register_rows(layout)
    table = collections.defaultdict(lambda: [0, 0, 0.0])
    for row in rows:
        key = ("clock gate" if row["gated"] == "1" else "none, fastest clock" if row["free"] else "none, slower clock",
               row["band"] if row["free"] else "-")
        table[key][0] += 1
        table[key][1] += row["enable"]
        table[key][2] += sum(powers[row["instance"]]) * 1e3
    lines = [
        "Registers by clock gate and by the share of clock cycles in which their output changes (workload activity)",
        f"{'clock gate':<22}{'output changes':<16}{'flops':>7}{'with enable':>13}{'power mW':>10}",
    ]
    for key in sorted(table, key=lambda key: (key[0], ["never", "under 1%", "1 to 10%", "10% or more", "-"].index(key[1]))):
        count, enable, power = table[key]
        lines.append(f"{key[0]:<22}{key[1]:<16}{count:>7}{enable:>13}{power:>10.3f}")

    # largest ungated registers that change in under 10% of cycles, by name with the indices taken out
    vectors = collections.defaultdict(lambda: [0, 0.0])
    for row in rows:
        if row["free"] and row["rate"] < 0.1:
            name = re.sub(r"\[\d+\]", "[*]", row["instance"])
            vectors[name][0] += 1
            vectors[name][1] += sum(powers[row["instance"]]) * 1e3
    lines += ["", "Ungated registers of the fastest clock whose output changes in under 10% of cycles, largest ten",
              f"{'register':<64}{'flops':>7}{'power mW':>10}"]
    for name, (count, power) in sorted(vectors.items(), key=lambda item: -item[1][1])[:10]:
        lines.append(f"{name:<64}{count:>7}{power:>10.3f}")
    return lines


# Cells and cell area by class
def cells_table(layout, options):
    def_path = layout.build / "route.def"
    if not def_path.is_file():
        fail(f"missing input {def_path}")
    components = None
    with def_path.open() as handle:
        for line in handle:
            match = re.match(r"^COMPONENTS (\d+) ;", line)
            if match:
                components = int(match.group(1))
                break
    if components is None:
        fail(f"{def_path} has no COMPONENTS section")
    if components != len(layout.cells):
        fail(f"{def_path} holds {components} components, and route.odb {len(layout.cells)}")

    counts = collections.Counter()
    areas = collections.Counter()
    extra = collections.Counter()
    for cell in layout.cells:
        counts[cell["class"]] += 1
        areas[cell["class"]] += cell["area"]
        if cell["class"].startswith("resized"):
            synthesized = layout.synthesis[cell["instance"]]
            extra[cell["class"]] += cell["area"] - layout.masters[scan_twin(synthesized)]
    apart = ["fill and decap", "taps and end caps"]
    placed = [name for name in counts if name not in apart]
    placed_cells = sum(counts[name] for name in placed)
    placed_area = sum(areas[name] for name in placed)
    standard_area = placed_area - areas["SRAM macros"]
    lines = [
        "Cells and cell area by class, routed layout",
        f"{layout.build / 'route.odb'}; classes by the flow's instance names, by synthesis ({layout.build / 'synth.v'})",
        "and by the hold analysis; the share is of the standard-cell area without taps and fill",
        "",
        f"{'class':<36}{'cells':>8}{'area um2':>12}{'share %':>9}",
    ]
    for name in sorted(placed, key=lambda name: (name == "SRAM macros", -areas[name])):
        share = "-" if name == "SRAM macros" else f"{percent(areas[name], standard_area):.1f}"
        lines.append(f"{name:<36}{counts[name]:>8}{areas[name]:>12.1f}{share:>9}")
    lines.append(f"{'cells without taps and fill':<36}{placed_cells:>8}{placed_area:>12.1f}")
    lines.append(f"{'  of which standard cells':<36}{placed_cells - counts['SRAM macros']:>8}{standard_area:>12.1f}{100.0:>9.1f}")
    for name in apart:
        lines.append(f"{name:<36}{counts[name]:>8}{areas[name]:>12.1f}")
    total_area = sum(areas.values())
    lines.append(f"{'layout':<36}{len(layout.cells):>8}{total_area:>12.1f}")
    lines += [
        "",
        f"The layout holds {len(layout.cells)} cells ({def_path.name} declares {components}) of {total_area:.1f} um2,"
        f" and the classes add up to both.",
    ]
    if extra:
        lines.append("Area that resizing added over the cells of synthesis (scan twins for flops): " +
                     ", ".join(f"{name} {extra[name]:+.1f} um2" for name in sorted(extra)) + ".")
    thresholds = collections.Counter(threshold(cell["master"]) for cell in layout.cells
                                     if cell["type"] not in ("CORE_SPACER", "CORE_WELLTAP", "BLOCK"))
    counted = sum(thresholds.values())
    lines.append("Thresholds of the cells without taps, fill and macros: " +
                 ", ".join(f"{name} {thresholds[name]} ({percent(thresholds[name], counted):.1f}%)"
                           for name in ("LVT", "SLVT", "RVT")) + ".")
    if counts["other: name from no known step"]:
        lines.append("Cells whose name no known step of the flow gives: " + ", ".join(
            cell["instance"] for cell in layout.cells if cell["class"] == "other: name from no known step")[:300])
    write_table(options.out, lines)


# Setup slack at SS and the cells that could take RVT
def slack_table(layout, options):
    endpoints_path = layout.analysis / "slack_endpoints.tsv"
    endpoints = read_tsv(endpoints_path, ["endpoint", "kind", "setup_slack_ps"])
    bins = (50, 100, 200)
    kinds = collections.defaultdict(lambda: {"count": 0, "timed": 0, "worst": None, **{limit: 0 for limit in bins}})

    def add(entry, slack):
        entry["count"] += 1
        if slack is None:
            return
        entry["timed"] += 1
        entry["worst"] = slack if entry["worst"] is None else min(entry["worst"], slack)
        for limit in bins:
            if slack > limit:
                entry[limit] += 1

    for row in endpoints:
        kind = "other" if row["kind"].startswith("other") else row["kind"]
        slack = optional_number(row["setup_slack_ps"])
        add(kinds[kind], slack)
        add(kinds["all"], slack)
    lines = [
        "Setup slack at SS, routed layout",
        "slow corner with the flow's constraints and route.spef; scan enable is free and its paths untimed",
        "",
        f"{'endpoints':<30}{'all':>8}{'timed':>8}{'worst ps':>10}{'>50 ps':>9}{'>100 ps':>9}{'>200 ps':>9}",
    ]
    for kind in sorted(kinds, key=lambda kind: (kind == "all", -kinds[kind]["count"])):
        entry = kinds[kind]
        worst = "-" if entry["worst"] is None else f"{entry['worst']:.1f}"
        lines.append(f"{kind:<30}{entry['count']:>8}{entry['timed']:>8}{worst:>10}"
                     + "".join(f"{entry[limit]:>9}" for limit in bins))
    timed = kinds["all"]["timed"]
    lines.append(f"{'share of timed, %':<30}{'':>8}{'':>8}{'':>10}"
                 + "".join(f"{percent(kinds['all'][limit], timed):>9.1f}" for limit in bins))

    candidates_path = layout.analysis / "rvt_candidates.tsv"
    kept_path = layout.analysis / "rvt_kept.tsv"
    columns = ["instance", "master", "rvt_master"]
    candidates = {row["instance"] for row in read_tsv(candidates_path, columns, allow_empty=True)}
    kept = {row["instance"] for row in read_tsv(kept_path, columns, allow_empty=True)}
    figures_path = layout.analysis / "slack_rvt.tsv"
    figures = {row["figure"]: row["value"] for row in read_tsv(figures_path, ["figure", "value"])}
    for key in ("threshold_ps", "setup_worst_all_swapped_ps", "endpoints_below_limit_all_swapped", "rounds",
                "setup_worst_before_ps", "setup_worst_after_ps", "hold_worst_before_ps", "hold_worst_after_ps",
                "hold_endpoints_failing_after"):
        if key not in figures:
            fail(f"{figures_path} has no figure {key}")
    limit = float(figures["threshold_ps"])

    groups = collections.defaultdict(lambda: collections.Counter())
    for cell in layout.cells:
        if cell["type"] in ("CORE_SPACER", "CORE_WELLTAP", "BLOCK"):
            continue
        group = cell["group"]
        entry = groups[group]
        entry["cells"] += 1
        entry["area"] += cell["area"]
        if cell["slack"] is None:
            entry["untimed"] += 1
        elif cell["slack"] > limit:
            entry["above"] += 1
            entry["above_area"] += cell["area"]
        if cell["instance"] in candidates:
            entry["candidates"] += 1
        if cell["instance"] in kept:
            entry["kept"] += 1
            entry["kept_area"] += cell["area"]
    total = collections.Counter()
    for entry in groups.values():
        total.update(entry)
    lines += [
        "",
        f"Cells whose every pin has more than {limit:.0f} ps of setup slack, without taps, fill and macros. A candidate",
        "has an RVT twin and lies outside the clock network and the spares. Kept: candidates still RVT after the what-if",
        "took back the swapped cells on the worst path of each endpoint that fell below 10 ps or its slack before.",
        "",
        f"{'group':<22}{'cells':>8}{'untimed':>9}{'above':>8}{'above %':>9}{'area %':>8}{'candid.':>9}{'kept':>8}"
        f"{'kept area':>11}",
    ]
    for group in sorted(groups, key=lambda group: -groups[group]["cells"]) + ["all"]:
        entry = total if group == "all" else groups[group]
        lines.append(f"{group:<22}{entry['cells']:>8}{entry['untimed']:>9}{entry['above']:>8}"
                     f"{percent(entry['above'], entry['cells']):>9.1f}{percent(entry['above_area'], entry['area']):>8.1f}"
                     f"{entry['candidates']:>9}{entry['kept']:>8}{entry['kept_area']:>11.1f}")
    lines += [
        "",
        f"All {len(candidates)} candidates at RVT: setup worst {float(figures['setup_worst_all_swapped_ps']):.1f} ps, "
        f"{figures['endpoints_below_limit_all_swapped']} endpoints below their limit.",
        f"Rounds of taking back: {figures['rounds']}. Then {len(kept)} cells stay RVT, setup worst "
        f"{float(figures['setup_worst_after_ps']):.1f} ps (before {float(figures['setup_worst_before_ps']):.1f}), hold worst "
        f"{float(figures['hold_worst_after_ps']):.1f} ps fast (before {float(figures['hold_worst_before_ps']):.1f}), "
        f"{figures['hold_endpoints_failing_after']} hold endpoints below 0.",
        "RVT cells have the footprints of their LVT and SLVT twins, so the swap keeps the area; the Vt rule of the",
        "specification bounds SLVT only.",
    ]
    write_table(options.out, lines)


# Removable hold cells of each chain, when a fix adds to the hold slack of the chain's tightest path.
# Chains are hold cells joined by driver and load. A chain loses its cells in order of delay, smallest first,
# while the delay taken out stays within the slack above the repair's 10 ps margin.
def chains(layout):
    parent = {row["instance"]: row["instance"] for row in layout.holds}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for row in layout.holds:
        if row["driver"] != "-" and row["driver"] in parent:
            parent[root(row["instance"])] = root(row["driver"])
    members = collections.defaultdict(list)
    for row in layout.holds:
        members[root(row["instance"])].append(row)
    return list(members.values())


def removable(chain, gain):
    timed = [row for row in chain if row["slack"] is not None]
    if not timed:
        return []
    tightest = min(timed, key=lambda row: row["slack"])
    budget = tightest["slack"] - HOLD_MARGIN_PS + gain(tightest)
    taken = []
    for row in sorted(chain, key=lambda row: row["delay"]):
        if not row["instance"].startswith("hold"):
            continue
        if row["delay"] > budget:
            break
        budget -= row["delay"]
        taken.append(row)
    return taken


def hold_tables(layout, options):
    srams_path = layout.analysis / "hold_srams.tsv"
    srams = read_tsv(srams_path, ["macro", "master", "bank", "pair", "side", "clock_ps", "input_mean_ps",
                                  "output_mean_ps", "hold_cells_from"])
    ports_path = layout.analysis / "hold_ports.tsv"
    ports = read_tsv(ports_path, ["group", "clock", "ports", "registers", "mean_ps", "register_mean_ps", "latest_ps",
                                  "later_than_mean", "hold_cells"])
    powers = layout.power("power_cells.tsv")
    area = {cell["instance"]: cell["area"] for cell in layout.cells}

    def power_mw(rows):
        return sum(sum(powers[row["instance"]]) for row in rows) * 1e3

    excess = {row["instance"] for chain in chains(layout) for row in removable(chain, lambda tightest: 0.0)}
    causes = collections.defaultdict(list)
    for row in layout.holds:
        causes[row["cause"]].append(row)
    lines = [
        "Hold cells by cause, routed layout",
        "cause by the tightest hold path through each cell (either corner); port buffers that hold repair sized to delay",
        f"cells count here too; excess: cells that the slack above the {HOLD_MARGIN_PS:.0f} ps margin of hold repair would let go",
        "",
        f"{'cause':<26}{'cells':>7}{'area um2':>10}{'power mW':>10}{'delay ps':>10}{'mean slack':>11}{'excess':>8}"
        f"{'skew':>7}{'skew p90':>10}",
    ]
    for cause in sorted(causes, key=lambda cause: -len(causes[cause])) + ["all"]:
        rows = layout.holds if cause == "all" else causes[cause]
        slacks = [row["slack"] for row in rows if row["slack"] is not None]
        mean_slack = f"{sum(slacks) / len(slacks):.1f}" if slacks else "-"
        skews = sorted(optional_number(row["capture_ps"]) - optional_number(row["launch_ps"]) for row in rows
                       if optional_number(row["capture_ps"]) is not None and optional_number(row["launch_ps"]) is not None)
        skew = f"{sum(skews) / len(skews):.1f}" if skews else "-"
        skew_high = f"{skews[int(0.9 * (len(skews) - 1))]:.1f}" if skews else "-"
        lines.append(f"{cause:<26}{len(rows):>7}{sum(area[row['instance']] for row in rows):>10.1f}{power_mw(rows):>10.3f}"
                     f"{sum(row['delay'] for row in rows):>10.0f}{mean_slack:>11}"
                     f"{sum(row['instance'] in excess for row in rows):>8}{skew:>7}{skew_high:>10}")

    lines += ["skew: capture clock less launch clock of the tightest path, early arrivals at the fast corner, mean and",
              "90th percentile, where both ends are clocked"]
    lines += ["", "By the class of the loads at the end of each chain, by the procs of the flow's hold table, with the port",
              "buffers at delay cells counted too",
              f"{'class':<44}{'cells':>7}"]
    classes = collections.Counter(row["load_class"] for row in layout.holds)
    for name, count in classes.most_common():
        lines.append(f"{name:<44}{count:>7}")

    # SRAM clock lead by bank pair and side
    lines += ["", "SRAM clock lead: early arrival at the fast corner, mean of the registers against the SRAM's clock pins",
              "(in: registers that drive its inputs, out: registers that its outputs feed); hold cells: to its inputs by",
              "the chains' final loads, from its outputs by the fan-out cone",
              "",
              f"{'group':<22}{'macros':>7}{'clock ps':>10}{'lead in':>9}{'min in':>8}{'lead out':>10}{'hold to':>9}"
              f"{'hold from':>11}"]
    to_sram = collections.Counter()
    for row in layout.holds:
        if row["cause"] == "SRAM inputs" and row.get("macros", "-") != "-":
            for macro in row["macros"].split(","):
                to_sram[macro] += 1
    groups = collections.defaultdict(list)
    for row in srams:
        if row["pair"] != "-":
            low = 2 * int(row["pair"])
            key = (0, row["side"], low, f"banks {low}-{low + 1} {row['side']}")
        else:
            key = (1, "corridor", 0, row["master"].replace("fake", "") + " corridor")
        groups[key].append(row)
    sides = collections.defaultdict(list)
    for key in sorted(groups, key=lambda key: (key[0], key[2])):
        rows = groups[key]
        sides[key[1]].extend(rows)
        lines.append(sram_line(key[3], rows, to_sram, srams_path))
    for side in ("north", "east", "south", "west", "inside", "corridor"):
        if sides[side]:
            lines.append(sram_line(f"all {side}", sides[side], to_sram, srams_path))
    lines.append(sram_line("all SRAMs", srams, to_sram, srams_path))

    # input ports
    lines += ["", "Input ports: early arrival at the fast corner of the registers that each group feeds, against the mean",
              "register arrival of its clock, and the hold cells in the groups' fan-out cones",
              "",
              f"{'group':<10}{'clock':<9}{'ports':>6}{'regs':>6}{'mean ps':>9}{'offset':>8}{'latest':>8}{'later':>7}"
              f"{'hold cells':>11}{'by cause':>10}"]
    for row in ports:
        reference = number(row, "register_mean_ps", ports_path)
        mean = number(row, "mean_ps", ports_path)
        latest = number(row, "latest_ps", ports_path)
        by_cause = len(causes.get(f"input port {row['group']}", []))
        lines.append(f"{row['group']:<10}{row['clock']:<9}{row['ports']:>6}{row['registers']:>6}{mean:>9.1f}"
                     f"{mean - reference:>+8.1f}{latest - reference:>+8.1f}{row['later_than_mean']:>7}{row['hold_cells']:>11}"
                     f"{by_cause:>10}")
    lines += ["", "offset and latest: registers' mean and latest arrival less the mean register arrival of the clock;",
              "later: registers clocked after that mean."]
    write_table(options.out, lines)


def sram_line(label, rows, to_sram, path):
    clock = [number(row, "clock_ps", path) for row in rows]
    lead_in = [optional_number(row["input_mean_ps"]) - number(row, "clock_ps", path)
               for row in rows if optional_number(row["input_mean_ps"]) is not None]
    lead_out = [optional_number(row["output_mean_ps"]) - number(row, "clock_ps", path)
                for row in rows if optional_number(row["output_mean_ps"]) is not None]
    hold_to = sum(to_sram[row["macro"]] for row in rows)
    hold_from = sum(int(row["hold_cells_from"]) for row in rows)

    def mean(values):
        return f"{sum(values) / len(values):.1f}" if values else "-"

    return (f"{label:<22}{len(rows):>7}{mean(clock):>10}{mean(lead_in):>9}"
            f"{(f'{min(lead_in):.1f}' if lead_in else '-'):>8}{mean(lead_out):>10}{hold_to:>9}{hold_from:>11}")


# The hold cells that the slack above the margin would let go, for the what-if that takes them out
def removable_list(layout, options):
    lines = ["\t".join(("instance", "chain", "cause"))]
    count = 0
    for number_of_chain, chain in enumerate(chains(layout)):
        for row in removable(chain, lambda tightest: 0.0):
            lines.append("\t".join((row["instance"], str(number_of_chain), row["cause"])))
            count += 1
    Path(options.out).write_text("\n".join(lines) + "\n")
    say(f"wrote {options.out}, {count} hold cells")


# Recovery estimates from the measured tables
def recovery_table(layout, options):
    endpoints = read_tsv(layout.analysis / "slack_endpoints.tsv", ["endpoint", "kind", "setup_slack_ps"])
    setup = {row["endpoint"]: optional_number(row["setup_slack_ps"]) for row in endpoints}
    ports = read_tsv(layout.analysis / "hold_ports.tsv", ["group", "register_mean_ps"])
    port_mean = {row["group"]: float(row["register_mean_ps"]) for row in ports}
    whatif_path = layout.analysis / "recovery_hold.tsv"
    whatif = {row["figure"]: row["value"] for row in read_tsv(whatif_path, ["figure", "value"])}
    for key in ("listed", "kept_for_margin", "setup_worst_before_ps", "setup_worst_after_ps", "hold_worst_fast_before_ps",
                "hold_worst_fast_after_ps", "hold_worst_slow_after_ps", "endpoints_below_limit", "endpoints_below_zero"):
        if key not in whatif:
            fail(f"{whatif_path} has no figure {key}")
    kept_back = {row["instance"] for row in read_names(layout.analysis / "recovery_hold_kept.tsv", ["instance"])}
    powers = layout.power("power_cells.tsv")
    powers_rvt = layout.power("power_cells_rvt.tsv")
    area = {cell["instance"]: cell["area"] for cell in layout.cells}

    def cost(names):
        names = list(names)
        return (len(names), sum(area[name] for name in names), sum(sum(powers[name]) for name in names) * 1e3)

    def port_shift(row):
        capture = optional_number(row["capture_ps"])
        room = setup.get(row["end_pin"])
        group = row["cause"].split(" ")[-1]
        if capture is None or room is None or group not in port_mean:
            return 0.0
        return max(0.0, min(capture - port_mean[group] + 20.0, room - HOLD_MARGIN_PS))

    def sram_lead(row):
        room = setup.get(row["end_pin"])
        return 0.0 if room is None else max(0.0, min(20.0, room - HOLD_MARGIN_PS))

    # hold cells, the excess checked by the what-if and the tree fixes estimated on top of it
    excess = {row["instance"] for chain in chains(layout) for row in removable(chain, lambda tightest: 0.0)}
    checked = excess - kept_back
    taken = set(checked)
    estimates = []
    for label, applies, gain in (
            ("input port registers 20 ps before the mean", lambda cause: cause.startswith("input port"), port_shift),
            ("SRAM inputs 20 ps more lead", lambda cause: cause == "SRAM inputs", sram_lead)):
        added = set()
        for chain in chains(layout):
            timed = [row for row in chain if row["slack"] is not None]
            if timed and applies(min(timed, key=lambda row: row["slack"])["cause"]):
                added |= {row["instance"] for row in removable(chain, gain)} - taken - kept_back
        taken |= added
        estimates.append((label, added))

    lines = [
        "Recovery estimates from the measured tables",
        "",
        "Hold cells. A chain of hold cells loses cells, smallest delay first, while the delay taken out stays within the",
        f"hold slack of its tightest path above the repair's {HOLD_MARGIN_PS:.0f} ps, plus what a fix adds to that path",
        "(capped by the setup slack at its endpoint less 10 ps). The what-if took the excess out of the layout and timed it.",
        "",
        f"{'fix':<48}{'cells':>7}{'area um2':>10}{'power mW':>10}",
    ]
    rows = [("excess after routing, estimated", excess),
            ("  of which kept for endpoints below margin", excess & kept_back),
            ("excess after routing, checked by the what-if", checked)]
    rows += [(f"{label}, estimated", names) for label, names in estimates]
    rows += [("hold cells, all of the above", taken), ("hold cells in the layout", {row["instance"] for row in layout.holds})]
    for label, names in rows:
        count, cell_area, power = cost(names)
        lines.append(f"{label:<48}{count:>7}{cell_area:>10.1f}{power:>10.3f}")
    lines += [
        "",
        f"What-if with the {whatif['listed']} estimated cells out: hold worst {float(whatif['hold_worst_fast_after_ps']):.1f} ps "
        f"fast (before {float(whatif['hold_worst_fast_before_ps']):.1f}), {float(whatif['hold_worst_slow_after_ps']):.1f} ps slow,",
        f"{whatif['endpoints_below_limit']} endpoints below 10 ps or their slack before, {whatif['endpoints_below_zero']} below 0; "
        f"setup worst {float(whatif['setup_worst_after_ps']):.1f} ps (before {float(whatif['setup_worst_before_ps']):.1f}).",
        f"The {whatif['kept_for_margin']} listed cells that feed those endpoints stay in the checked row.",
    ]

    # clock gates for rarely changing registers with an enable
    registers = register_rows(layout)
    candidates = [row for row in registers if row["free"] and row["enable"] and row["rate"] < 0.1]
    vectors = {re.sub(r"\[\d+\]$", "", row["instance"].split("$")[0]) for row in candidates}
    gates = [cell for cell in layout.cells if cell["class"] == "clock: clock gates"]
    gate_power = sum(sum(powers[cell["instance"]]) for cell in gates) / len(gates) * 1e3 if gates else 0.0
    gate_area = sum(cell["area"] for cell in gates) / len(gates) if gates else 0.0
    flop_power = sum(sum(powers[row["instance"]]) * (1 - row["rate"]) for row in candidates) * 1e3
    muxes = {row["feedback_gate"] for row in candidates if row["feedback_gate"] != "-"}
    mux_area = sum(area[name] for name in muxes if name in area)
    mux_power = sum(sum(powers[name]) for name in muxes if name in powers) * 1e3
    lines += [
        "",
        f"{'other cause':<48}{'cells':>7}{'area um2':>10}{'power mW':>10}",
        f"{'clock gates on rarely changing enable registers':<48}{len(vectors):>+7}{len(vectors) * gate_area:>+10.1f}"
        f"{len(vectors) * gate_power - flop_power:>+10.3f}",
    ]

    # thresholds, ties and the repair's own cells
    standard = [cell for cell in layout.cells if cell["type"] not in ("CORE_SPACER", "CORE_WELLTAP", "BLOCK")]
    base = sum(sum(powers[cell["instance"]]) for cell in standard) * 1e3
    swapped = sum(sum(powers_rvt[cell["instance"]]) for cell in standard) * 1e3
    kept = read_tsv(layout.analysis / "rvt_kept.tsv", ["instance", "master", "rvt_master"], allow_empty=True)
    lines.append(f"{f'RVT where setup allows ({len(kept)} cells swapped)':<48}{0:>+7}{0.0:>+10.1f}{swapped - base:>+10.3f}")
    ties = [cell for cell in layout.cells if cell["class"] == "repair: tie cells split per load"]
    tie_macros = {re.sub(r"_\d+$", "", cell["instance"]) for cell in ties}
    lines.append(f"{'one tie cell per load instance':<48}{len(tie_macros) - len(ties):>+7}"
                 f"{sum(cell['area'] for cell in ties) * (len(tie_macros) / len(ties) - 1) if ties else 0.0:>+10.1f}{0.0:>+10.3f}")
    for label, name in (("repair buffers (cost, for the record)", "repair: buffers"),
                        ("resized cells, drive (cost, for the record)", "resized: drive")):
        rows = [cell for cell in layout.cells if cell["class"] == name]
        lines.append(f"{label:<48}{len(rows):>7}{sum(cell['area'] for cell in rows):>10.1f}"
                     f"{sum(sum(powers[cell['instance']]) for cell in rows) * 1e3:>10.3f}")
    lines += [
        "",
        f"Standard cells draw {base:.3f} mW at TT with the workload activity. A hold cell taken out is priced by its own",
        "power, which leaves out the smaller load on the net that drove it.",
        f"Clock gates: {len(candidates)} ungated flops with an enable, on the fastest clock, whose output changes in under",
        f"10% of cycles, in {len(vectors)} registers by name, one gate each at the mean of the layout's {len(gates)} gates",
        f"({gate_power * 1e3:.2f} uW, {gate_area:.3f} um2). The gain is their power times the share of cycles without a change,",
        f"an upper bound since an enable is high at least as often as the output changes. The {len(muxes)} gates that",
        f"feed such a flop's D from its own output ({mux_area:.1f} um2, {mux_power:.3f} mW) lose that input and may shrink,",
        "which the area column leaves out.",
        "Tie cells: one per instance that the split ties now serve, at the mean area of the split ties.",
    ]
    write_table(options.out, lines)


def read_names(path, columns):
    path = Path(path)
    if not path.is_file():
        fail(f"missing input {path}")
    text = path.read_text().splitlines()
    if not text or text[0].split("\t") != columns:
        fail(f"{path} lacks the header {' '.join(columns)}")
    return [dict(zip(columns, line.split("\t"))) for line in text[1:] if line]


def main():
    global TABLE
    parser = argparse.ArgumentParser(description="Write one analysis table of a routed layout.")
    parser.add_argument("table", choices=["power", "cells", "slack", "hold", "removable", "recovery"])
    parser.add_argument("--analysis", required=True, help="folder of the layout scripts' outputs")
    parser.add_argument("--build", required=True, help="build folder with synth.v and route.def")
    parser.add_argument("--signoff", help="sign-off output folder, for the power table")
    parser.add_argument("--limits", help="sign-off limits with the macro power figures, for the power table")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    TABLE = options.table
    try:
        if options.table == "power" and not (options.signoff and options.limits):
            fail("the power table needs --signoff and --limits")
        layout = Layout(options.analysis, options.build)
        {"power": power_table, "cells": cells_table, "slack": slack_table, "hold": hold_tables,
         "removable": removable_list, "recovery": recovery_table}[options.table](layout, options)
    except AnalysisError as error:
        print(f"analysis_{TABLE}: FAIL {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
