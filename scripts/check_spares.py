#!/usr/bin/env python3
"""Check the spare cells of a layout: every cluster whole, each input tied in its own cluster, the flops on the
clock, the scan enable and a chain. With --eco, spares that a metal-only change has wired into the logic are
listed as used, and each must have every input on a net and its output driving one."""

import argparse
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
TIE_NET = re.compile(r"^spare_(\d+)_(high|low)$")
TIES = {"high": "TIEHIx1", "low": "TIELOx1"}
JOINED = ("CLK", "SE", "SI")  # flop pins on the clock, the scan enable and a chain

failures = []


def fail(text):
    failures.append(text)
    print(f"check_spares: FAIL {text}")


def statements(path, section):
    """Yield each statement of a DEF section, its lines joined, without the closing semicolon."""
    inside = False
    parts = []
    with open(path) as source:
        for line in source:
            text = line.strip()
            if not inside:
                inside = text.startswith(f"{section} ")
                continue
            if text.startswith(f"END {section}"):
                return
            parts.append(text)
            if text.endswith(";"):
                yield " ".join(parts)[:-1].strip()
                parts = []


def read_units(path):
    """Database units per micron of a DEF."""
    with open(path) as source:
        for line in source:
            units = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                return int(units.group(1))
            if line.startswith("COMPONENTS"):
                break
    return 1000


def read_components(path):
    """Name, cell, status and place of every spare instance."""
    components = {}
    for statement in statements(path, "COMPONENTS"):
        fields = statement.split()
        if len(fields) < 3 or not SPARE.match(fields[1]):
            continue
        placed = re.search(r"\+ (PLACED|FIRM|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        status, x, y = (placed.group(1), int(placed.group(2)), int(placed.group(3))) if placed else ("UNPLACED", 0, 0)
        components[fields[1]] = {"cell": fields[2], "status": status, "x": x, "y": y}
    return components


def read_spare_nets(path):
    """Net of each spare pin, and the pins of every net that reaches a spare."""
    pin_net = {}
    net_pins = {}
    for statement in statements(path, "NETS"):
        if "spare_" not in statement:
            continue
        name = statement.split()[1]
        head = statement.split(" + ")[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        for instance, pin in pins:
            if SPARE.match(instance):
                pin_net[(instance, pin)] = name
        net_pins[name] = pins
    return pin_net, net_pins


def read_pins(paths, cells, direction):
    """Signal pins of each cell in one direction, from the LEF views."""
    found = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for macro, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            if macro not in cells:
                continue
            pins = []
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                if re.search(rf"DIRECTION {direction}", pin_body) and not re.search(r"USE (POWER|GROUND)", pin_body):
                    pins.append(pin)
            found[macro] = pins
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed layout")
    parser.add_argument("--placed", help="placed layout, to measure how far the later stages moved the spares")
    parser.add_argument("--lef", nargs="+", required=True, help="cell views")
    parser.add_argument("--eco", action="store_true", help="allow spares that a metal-only change has used, and list them")
    args = parser.parse_args()

    components = read_components(args.layout)
    if not components:
        fail(f"{args.layout} has no spare cells")
        sys.exit(1)
    pin_net, net_pins = read_spare_nets(args.layout)
    cells = {entry["cell"] for entry in components.values()}
    inputs = read_pins(args.lef, cells, "INPUT")
    outputs = read_pins(args.lef, cells, "OUTPUT")

    # every cluster holds the same kinds, once each, placed
    clusters = {}
    for name, entry in components.items():
        cluster, kind = SPARE.match(name).groups()
        clusters.setdefault(int(cluster), {})[kind] = entry
        if entry["status"] == "UNPLACED":
            fail(f"{name} is not placed")
    kinds = sorted(clusters[min(clusters)])
    for cluster, cells in sorted(clusters.items()):
        if sorted(cells) != kinds:
            fail(f"cluster {cluster} holds {', '.join(sorted(cells))}, not {', '.join(kinds)}")
    for tie in TIES.values():
        if tie not in kinds:
            fail(f"the clusters have no {tie}")

    # Each tie and gate keeps the cell that its name gives, a second copy named with _2. The flops
    # sit on the chains, and repair may size them like any other scan flop.
    for name, entry in sorted(components.items()):
        kind = re.sub(r"_\d+$", "", SPARE.match(name).group(2))
        family = "SDFH" if kind.startswith("SDFH") else kind + "_"
        if not entry["cell"].startswith(family):
            fail(f"{name} is now a {entry['cell']}")

    # Each input on its own cluster's tie nets, but the flops' clock, scan enable and scan input.
    # With --eco, a gate with an input off its ties or its output on a net is used, and so is a
    # flop whose data input is off its tie.
    tied = {"high": 0, "low": 0}
    joined = 0
    used = {}
    for name, entry in sorted(components.items()):
        cluster = SPARE.match(name).group(1)
        cell = entry["cell"]
        if cell not in inputs:
            fail(f"no view of {cell} for {name}")
            continue
        rewired = []
        for pin in inputs[cell]:
            net = pin_net.get((name, pin))
            if net is None:
                fail(f"{name}/{pin} is on no net")
            elif pin in JOINED:
                if TIE_NET.match(net):
                    fail(f"{name}/{pin} is tied, on {net}")
                else:
                    joined += 1
            elif TIE_NET.match(net) and TIE_NET.match(net).group(1) == cluster:
                tied[TIE_NET.match(net).group(2)] += 1
            elif args.eco:
                rewired.append(f"{pin} on {net}")
            else:
                fail(f"{name}/{pin} is on {net}, not on a tie net of cluster {cluster}")
        if not args.eco or cell.startswith(tuple(TIES.values())):
            continue
        flop = cell.startswith("SDFH")
        driven = [(pin, pin_net[(name, pin)]) for pin in outputs.get(cell, []) if (name, pin) in pin_net]
        if rewired or (driven and not flop):
            used[name] = rewired + [f"{pin} drives {net}" for pin, net in driven]
            for pin in outputs.get(cell, []):
                net = pin_net.get((name, pin))
                if net is None or len(net_pins.get(net, [])) < 2:
                    fail(f"{name} is used, but its output {pin} drives nothing")

    # Each tie net driven by its tie cell and read only by its cluster. With --eco, a tie net may
    # also feed the logic, and its tie cell is then used.
    for cluster in sorted(clusters):
        for level, tie in TIES.items():
            net = f"spare_{cluster}_{level}"
            pins = net_pins.get(net, [])
            if (f"spare_{cluster}_{tie}", "H" if level == "high" else "L") not in pins:
                fail(f"{net} is not driven by spare_{cluster}_{tie}")
            strangers = [f"{instance}/{pin}" for instance, pin in pins if not instance.startswith(f"spare_{cluster}_")]
            if strangers and args.eco:
                used[f"spare_{cluster}_{tie}"] = [f"{net} reaches {', '.join(strangers[:3])}"]
            elif strangers:
                fail(f"{net} also reaches {', '.join(strangers[:3])}")

    counts = {}
    for entry in components.values():
        counts[entry["cell"]] = counts.get(entry["cell"], 0) + 1
    print(f"check_spares: {len(components)} spare cells in {len(clusters)} clusters, "
          f"{', '.join(f'{count} {cell}' for cell, count in sorted(counts.items()))}")
    print(f"check_spares: {tied['high']} inputs tied high and {tied['low']} tied low, "
          f"{joined} flop pins on the clock, scan enable and chains")

    # spares used by a metal-only change, and those still free
    if args.eco:
        left = {}
        for name, entry in components.items():
            if name not in used:
                left[entry["cell"]] = left.get(entry["cell"], 0) + 1
        print(f"check_spares: {len(used)} spares used and {len(components) - len(used)} still tied")
        for name in sorted(used, key=lambda name: (int(SPARE.match(name).group(1)), name)):
            print(f"check_spares: used {name} ({components[name]['cell']}): {', '.join(used[name])}")
        print(f"check_spares: still tied {', '.join(f'{count} {cell}' for cell, count in sorted(left.items()))}")

    # moves since placement
    if args.placed:
        placed = read_components(args.placed)
        missing = sorted(set(components) - set(placed))
        if missing:
            fail(f"{len(missing)} spares of the routed layout are not in {args.placed}, such as {missing[0]}")
        removed = sorted(set(placed) - set(components))
        if removed:
            fail(f"{len(removed)} spares of {args.placed} are gone from the routed layout, such as {removed[0]}")
        moves = [abs(components[name]["x"] - placed[name]["x"]) + abs(components[name]["y"] - placed[name]["y"])
                 for name in components if name in placed]
        moved = [move for move in moves if move]
        units = read_units(args.layout)
        print(f"check_spares: {len(moved)} spares moved after placement, at most {max(moves, default=0) / units:.3f} um")

    if failures:
        print(f"check_spares: FAILED, {len(failures)} faults")
        sys.exit(1)
    print("check_spares: PASS")


if __name__ == "__main__":
    main()
