#!/usr/bin/env python3
"""Read the scan chain list of the layout, hold it to the netlist and write the shift bench's chain table."""

import argparse
import re
import sys

CHAINS = 16
CLOCKS = ("clk", "apb_clk")
HEADER = ["chain", "clock", "position", "instance", "input", "output", "inverted"]


def fail(text):
    print(f"scan_chains: FAIL {text}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    stated = {}
    header_seen = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if line.startswith("#"):
                summary = re.match(r"# chain (\d+): (\S+), scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops$", line)
                if summary:
                    chain, clock, scan_in, scan_out, length = summary.groups()
                    if not chain == scan_in == scan_out:
                        fail(f"{path}:{number}: chain {chain} runs from scan_in[{scan_in}] to scan_out[{scan_out}]")
                    stated[int(chain)] = (clock, int(length))
                continue
            fields = line.split("\t")
            if fields == HEADER:
                header_seen = True
                continue
            if not header_seen:
                fail(f"{path}:{number}: row before the header line: {line}")
            if len(fields) != len(HEADER) or not all(fields[i].isdigit() for i in (0, 2)) or fields[6] not in ("0", "1"):
                fail(f"{path}:{number}: unreadable row: {line}")
            chain, clock, position, instance, pin_in, pin_out, inverted = fields
            chain = int(chain)
            if clock not in CLOCKS:
                fail(f"{path}:{number}: clock {clock} is neither clk nor apb_clk")
            flops = chains.setdefault(chain, {"clock": clock, "flops": [], "inverted": 0})
            if flops["clock"] != clock:
                fail(f"{path}:{number}: chain {chain} mixes {flops['clock']} and {clock}")
            if int(position) != len(flops["flops"]):
                fail(f"{path}:{number}: chain {chain} skips from position {len(flops['flops']) - 1} to {position}")
            flops["flops"].append((instance, pin_in, pin_out))
            flops["inverted"] ^= int(inverted)
    if not header_seen:
        fail(f"{path} has no header line")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for chain, entry in chains.items():
        if stated.get(chain) != (entry["clock"], len(entry["flops"])):
            fail(f"chain {chain} has {len(entry['flops'])} rows on {entry['clock']}, its summary line says {stated.get(chain)}")
    return chains


def read_scan_cells(path):
    """Instance name and cell of every scan flop in a flat netlist."""
    cells = {}
    pattern = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\S+)\s*\(", re.M)
    with open(path) as source:
        for cell, name in pattern.findall(source.read()):
            cells[name[1:] if name.startswith("\\") else name] = cell
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chain_file")
    parser.add_argument("netlist")
    parser.add_argument("table", help="SystemVerilog include for the bench")
    args = parser.parse_args()

    chains = read_chains(args.chain_file)
    scan_cells = read_scan_cells(args.netlist)
    print(f"scan_chains: {args.chain_file}: {sum(len(c['flops']) for c in chains.values())} flops in {len(chains)} chains")
    print(f"scan_chains: {args.netlist}: {len(scan_cells)} scan flops")

    # every listed flop is a scan flop of the netlist, listed once
    listed = set()
    for chain, entry in sorted(chains.items()):
        for instance, pin_in, pin_out in entry["flops"]:
            if instance not in scan_cells:
                fail(f"chain {chain}: {instance} is no scan flop of {args.netlist}")
            if instance in listed:
                fail(f"chain {chain}: {instance} is listed twice")
            listed.add(instance)
    unlisted = sorted(set(scan_cells) - listed)
    if unlisted:
        fail(f"{len(unlisted)} scan flops are on no chain, such as {unlisted[0]}")

    for chain, entry in sorted(chains.items()):
        print(f"scan_chains: chain {chain:2d} on {entry['clock']:7s} {len(entry['flops']):5d} flops, "
              f"{'inverting' if entry['inverted'] else 'not inverting'}")

    # table of the bench
    lengths = ", ".join(str(len(chains[c]["flops"])) for c in range(CHAINS))
    inverting = "".join(str(chains[c]["inverted"]) for c in reversed(range(CHAINS)))
    on_register_clock = "".join("1" if chains[c]["clock"] == "apb_clk" else "0" for c in reversed(range(CHAINS)))
    with open(args.table, "w") as table:
        table.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        table.write(f"localparam bit [CHAINS-1:0] CHAIN_INVERTS = {CHAINS}'b{inverting};\n")
        table.write(f"localparam bit [CHAINS-1:0] CHAIN_ON_APB_CLK = {CHAINS}'b{on_register_clock};\n")
    print(f"scan_chains: wrote {args.table}")


if __name__ == "__main__":
    main()
