#!/usr/bin/env python3
"""Give the spare flops of an ECO netlist the names of the RTL registers that they hold."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist of the ECO layout")
    parser.add_argument("names", help="lines of a spare flop and its RTL register, as the ECO stage writes them")
    parser.add_argument("out", help="netlist with the flops renamed")
    args = parser.parse_args()

    # The layout names a register after its RTL bit with the synthesis suffix, such as
    # \u_core.level[3]$_DFF_P_ , so the equivalence checker pairs the renamed flop by name.
    pairs = {}
    with open(args.names) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2:
                print(f"name_registers: FAIL {args.names}:{number}: unreadable line: {line.rstrip()}")
                sys.exit(1)
            instance, register = fields
            pairs[instance] = "\\" + register.replace("\\[", "[").replace("\\]", "]") + "$_DFF_P_ "
    if not pairs:
        print(f"name_registers: FAIL {args.names} names no flop")
        sys.exit(1)

    with open(args.netlist) as source:
        text = source.read()
    for instance, name in sorted(pairs.items()):
        if re.search(rf"^\s*\S+ {re.escape(name)}\(", text, re.M):
            print(f"name_registers: FAIL {args.netlist} already has a cell named {name.strip()}")
            sys.exit(1)
        text, count = re.subn(rf"^(\s*\S+ ){re.escape(instance)} \(", lambda match: match.group(1) + name + "(",
                              text, flags=re.M)
        if count != 1:
            print(f"name_registers: FAIL {instance} is {count} times in {args.netlist}, not once")
            sys.exit(1)
        print(f"name_registers: {instance} holds {name.strip()}")

    with open(args.out, "w") as target:
        target.write(text)
    print(f"name_registers: {len(pairs)} flops renamed in {args.out}")


if __name__ == "__main__":
    main()
