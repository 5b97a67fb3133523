#!/usr/bin/env python3
"""Copy of a flat netlist with some output ports turned into inner wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # the port list of the only module
    header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S)
    if header is None or text.count("endmodule") != 1:
        sys.exit(f"remove_ports: FAIL {args.netlist} is not one flat module")
    names = [name.strip() for name in header.group(2).split(",")]
    missing = [port for port in args.ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: FAIL no port {' '.join(missing)} in {args.netlist}")
    kept = [name for name in names if name not in args.ports]
    start, end = header.span(2)
    text = text[:start] + ",\n    ".join(kept) + text[end:]

    # The declaration of each port becomes a wire of the same range.
    for port in args.ports:
        pattern = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
        if count != 1:
            sys.exit(f"remove_ports: FAIL {port} is not declared once as an output")

    with open(args.copy, "w") as copy:
        copy.write(text)
    print(f"remove_ports: {args.copy} without {' '.join(args.ports)}")


if __name__ == "__main__":
    main()
