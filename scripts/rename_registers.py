#!/usr/bin/env python3
"""Spare flop names in a layout netlist"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Give each spare flop of a netlist the name of the RTL register that it holds.")
parser.add_argument("--map", required=True, help="pairs of spare instance and RTL register, as the change stage writes them")
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# read the pairs
pairs = []
with open(args.map) as lines:
    for line in lines:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"rename_registers: FAIL cannot read the line '{line}' of {args.map}")
        pairs.append(fields)
if not pairs:
    sys.exit(f"rename_registers: FAIL {args.map} names no spare flop")

# Rename each instance. Only names change, so the netlist's function stays as it is.
text = open(args.netlist).read()
for spare, register in pairs:
    name = "\\" + register.replace("\\[", "[").replace("\\]", "]") + "$_DFF_P_ "
    pattern = re.compile(r"(?m)^(\s*\S+\s+)" + re.escape(spare) + r"(\s*\()")
    text, count = pattern.subn(lambda match: match.group(1) + name + match.group(2), text)
    if count != 1:
        sys.exit(f"rename_registers: FAIL {spare} found {count} times in {args.netlist}")
    print(f"rename_registers: {spare} holds {register}")
open(args.out, "w").write(text)
print(f"rename_registers: wrote {args.out} with {len(pairs)} flops renamed")
