#!/usr/bin/env python3
# SRAM clock pins and the power that gating them frees

import argparse
import collections
import math
import re
import sys
from pathlib import Path

BASE_POWER_MW = 368.8
POWER_CAP_MW = 300.0
GATING_CREDIT = 0.9
POWER_MARGIN_MW = 2.5
ENABLES = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}
GROUP_LABELS = {
    "u_banks.g_bank[*].u_bank.u_sram.u_macro": "state banks",
    "u_copy.u_staging.g_sram[*].u_sram.u_macro": "staging regfiles",
    "u_copy.u_dirty.u_sram.u_macro": "dirty regfile",
}
CAPACITANCE_UNITS = {"ff": 1e-15, "pf": 1e-12}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")


class GatingError(Exception):
    pass


def fail(message):
    raise GatingError(message)


def say(message):
    print(f"sram_clock_gating: {message}", flush=True)


def require_file(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing input {path}")
    return path


# Activity lines: set "::so::activity(NAME)" {TOGGLES_PER_SECOND DUTY}, hierarchy and pin joined by dots
def read_activity(path):
    path = require_file(path)
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with path.open() as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line)
            try:
                toggles, duty = float(match.group(2)), float(match.group(3))
            except (AttributeError, ValueError):
                fail(f"{path} line {number} can't be parsed: {line[:120]}")
            activity[match.group(1).replace("\\", "")] = (toggles, duty)
    if not activity:
        fail(f"{path} holds no activity lines")
    say(f"{len(activity)} activities read from {path}")
    return activity


# Energy of each clock pin of each cell, per transition, from its internal power tables
def read_liberty(path):
    path = require_file(path)
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S).replace("\\\n", " ")
    voltage = re.search(r'voltage_unit\s*:\s*"(\d+(?:\.\d+)?)(m?)V"', text)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
    if not voltage or not capacitance or capacitance.group(2).lower() not in CAPACITANCE_UNITS:
        fail(f"{path} gives no voltage or capacitive load unit that this script reads")
    volt = float(voltage.group(1)) * (1e-3 if voltage.group(2) else 1.0)
    joules = float(capacitance.group(1)) * CAPACITANCE_UNITS[capacitance.group(2).lower()] * volt ** 2

    cells = {}
    stack = []
    for number, line in enumerate(text.splitlines(), start=1):
        for token in re.finditer(r"([^{};]*)\{|\}|([^{};]+);?", line):
            if token.group(0) == "}":
                if not stack:
                    fail(f"{path} line {number} closes a group that is not open")
                stack.pop()
            elif token.group(0).endswith("{"):
                stack.append(token.group(1).strip())
            elif token.group(2) and token.group(2).strip():
                statement(path, number, stack, token.group(2).strip(), cells)
    if stack:
        fail(f"{path} ends inside the group {stack[-1]}")

    energies = {}
    for cell, pins in cells.items():
        for pin, entry in pins.items():
            if not entry.get("clock"):
                continue
            if entry.get("when") or sorted(entry.get("tables", {})) != ["fall_power", "rise_power"]:
                fail(f"{path}: clock pin {cell}/{pin} has no unconditional rise and fall power tables")
            values = entry["tables"]
            for kind, numbers in values.items():
                if not numbers or max(numbers) - min(numbers) > 1e-9 * max(abs(value) for value in numbers):
                    fail(f"{path}: the {kind} of {cell}/{pin} depends on the clock slew, which this script doesn't know")
            rise, fall = values["rise_power"][0], values["fall_power"][0]
            energies[(cell, pin)] = (rise + fall) / 2 * joules
    if not energies:
        fail(f"{path} holds no clock pin with internal power")
    return energies


def statement(path, number, stack, text, cells):
    cell = pin = None
    inner = []
    for group in stack:
        name = group.split("(")[0].strip()
        if name == "cell":
            cell = group.split("(", 1)[1].strip(' ")')
        elif name == "pin" and cell:
            pin = group.split("(", 1)[1].strip(' ")')
            inner = []
        elif pin:
            inner.append(name)
    if not pin:
        return
    entry = cells.setdefault(cell, {}).setdefault(pin, {})
    if not inner and re.fullmatch(r"clock\s*:\s*true", text):
        entry["clock"] = True
    elif inner == ["internal_power"] and text.startswith("when"):
        entry["when"] = True
    elif inner in (["internal_power", "rise_power"], ["internal_power", "fall_power"]) and text.startswith("values"):
        try:
            numbers = [float(value) for value in re.findall(r"[^\s,\"()]+", text.split("(", 1)[1])]
        except (IndexError, ValueError):
            fail(f"{path} line {number}: values not understood: {text[:80]}")
        if inner[1] in entry.setdefault("tables", {}):
            fail(f"{path}: clock pin {cell}/{pin} has two {inner[1]} tables")
        entry["tables"][inner[1]] = numbers


# Macro instances of the netlist, every one of a cell that one of the Liberty views holds
def read_macros(path, cells):
    path = require_file(path)
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    macros = {}
    with path.open() as handle:
        for line in handle:
            match = instance.match(line)
            if not match or match.group(1) == "module" or STANDARD_CELL.search(match.group(1)):
                continue
            if match.group(1) not in cells:
                fail(f"{path} instantiates {match.group(1)} ({match.group(2)}), and no Liberty view given holds it")
            macros[match.group(2).lstrip("\\")] = match.group(1)
    if not macros:
        fail(f"{path} holds no instance of {', '.join(sorted(cells))}")
    say(f"{len(macros)} SRAM macros in {path}")
    return macros


def group_of(name, prefix):
    pattern = re.sub(r"\[\d+\]", "[*]", name)
    return GROUP_LABELS.get(pattern.removeprefix(prefix), pattern)


def index_key(name):
    return [int(value) for value in re.findall(r"\[(\d+)\]", name)], name


def main():
    parser = argparse.ArgumentParser(description="Power that gating each SRAM clock pin by its access enable frees.")
    parser.add_argument("--activity", required=True, help="activity.tcl of a sign-off run")
    parser.add_argument("--netlist", required=True, help="netlist that names the macro instances")
    parser.add_argument("--liberty", nargs="+", required=True, help="the macros' Liberty views")
    parser.add_argument("--out", help="file for the table, which otherwise goes to the standard output")
    parser.add_argument("--instance-prefix", default="", help="hierarchy above the engine in the block, such as u_engine.")
    parser.add_argument("--no-power-goal", action="store_true",
                        help="leave out the release 2.0 power goal, which holds for the 32-bank engine alone")
    options = parser.parse_args()
    try:
        energies = {}
        for path in options.liberty:
            energies.update(read_liberty(path))
        cells = {cell for cell, _ in energies}
        macros = read_macros(options.netlist, cells)
        outside = sorted(name for name in macros if not name.startswith(options.instance_prefix))
        if outside:
            fail(f"{len(outside)} macros lie outside {options.instance_prefix}, such as {outside[0]}")
        activity = read_activity(options.activity)
        if "clk" not in activity:
            fail(f"{options.activity} has no activity of the port clk")
        clock_rate = activity["clk"][0]
        if clock_rate <= 0:
            fail(f"{options.activity} gives clk {clock_rate} toggles per second")

        # one row per clock pin of each macro
        rows = collections.defaultdict(list)
        for name in sorted(macros, key=index_key):
            master = macros[name]
            for (cell, pin), energy in sorted(energies.items()):
                if cell != master:
                    continue
                if pin not in ENABLES:
                    fail(f"{master} has the clock pin {pin}, whose access enable this script doesn't know")
                for needed in (pin, ENABLES[pin]):
                    if f"{name}.{needed}" not in activity:
                        fail(f"{options.activity} has no activity of {name}.{needed}")
                toggles = activity[f"{name}.{pin}"][0]
                duty = activity[f"{name}.{ENABLES[pin]}"][1]
                if not 0.0 <= duty <= 1.0 or toggles < 0:
                    fail(f"{options.activity}: {name} has a duty of {duty} or {toggles} toggles per second")
                ungated = energy * clock_rate * 1e3
                rows[group_of(name, options.instance_prefix)].append({
                    "name": name, "pin": pin, "enable": ENABLES[pin], "duty": duty, "rate": toggles / clock_rate,
                    "now": energy * toggles * 1e3, "ungated": ungated, "freed": ungated * (1.0 - duty)})

        width = max(44, max(len(name) for name in macros) + 3)
        per_pin = sorted({f"{cell} {pin} {energy * 1e12:.3f} pJ" for (cell, pin), energy in energies.items()
                          if cell in macros.values()})
        lines = [
            "SRAM clock pins, their access enables and the power that gating frees",
            f"activity of {options.activity}, clk at {clock_rate:.6g} toggles per second",
            "energy per clock transition from the macros' Liberty views: " + ", ".join(per_pin),
            "",
            f"{'macro':<{width}}{'pin':<6}{'enable':<8}{'enable':>8}{'clock':>8}{'pin':>9}{'ungated':>9}{'freed':>9}",
            f"{'':<{width}}{'':<6}{'':<8}{'duty':>8}{'/ clk':>8}{'mW':>9}{'mW':>9}{'mW':>9}",
        ]

        def summary(label, selected):
            count = len(selected)
            return (f"{label:<{width + 14}}{sum(row['duty'] for row in selected) / count:>8.4f}"
                    f"{sum(row['rate'] for row in selected) / count:>8.4f}{sum(row['now'] for row in selected):>9.3f}"
                    f"{sum(row['ungated'] for row in selected):>9.3f}{sum(row['freed'] for row in selected):>9.3f}")

        order = list(GROUP_LABELS.values())
        every = []
        for group in sorted(rows, key=lambda group: (order.index(group) if group in order else len(order), group)):
            selected = rows[group]
            masters = sorted({macros[row["name"]] for row in selected})
            count = len({row["name"] for row in selected})
            lines += ["", f"{group}: {count} {'macro' if count == 1 else 'macros'} ({', '.join(masters)})"]
            for row in selected:
                lines.append(f"{row['name']:<{width}}{row['pin']:<6}{row['enable']:<8}{row['duty']:>8.4f}{row['rate']:>8.4f}"
                             f"{row['now']:>9.3f}{row['ungated']:>9.3f}{row['freed']:>9.3f}")
            for pin in sorted({row["pin"] for row in selected}) if count > 1 else []:
                pins = [row for row in selected if row["pin"] == pin]
                lines.append(summary(f"  {group}, {len(pins)} {pin} pins, mean and sum", pins))
            every += selected
        freed = sum(row["freed"] for row in every)
        goal = min(POWER_CAP_MW, BASE_POWER_MW - GATING_CREDIT * freed - POWER_MARGIN_MW)
        lines += [
            "",
            summary(f"all {len(every)} SRAM clock pins, mean and sum", every),
            "",
            "pin: the clock pin's power at its own toggle rate in this activity; ungated: at the rate of clk; freed: the",
            "ungated power times the share of time that the enable is low.",
        ]
        if not options.no_power_goal:
            lines += [
                "",
                f"Power goal: min({POWER_CAP_MW:.0f}, {BASE_POWER_MW} - {GATING_CREDIT} x {freed:.3f} - {POWER_MARGIN_MW}) = "
                f"{goal:.3f} mW, at most {math.floor(goal * 10) / 10:.1f} mW for the sign-off's power_mw.",
            ]
        if options.out:
            Path(options.out).write_text("\n".join(lines) + "\n")
            say(f"wrote {options.out}" + ("" if options.no_power_goal else f", power goal {goal:.3f} mW"))
        else:
            print("\n".join(lines), flush=True)
    except (GatingError, OSError) as error:
        print(f"sram_clock_gating: FAIL {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
