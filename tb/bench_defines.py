#!/usr/bin/env python3
"""Bench defines from a design description."""

# The description is design.json unless --design FILE names another. Arguments NAME=VALUE replace or
# add a define, and NAME alone removes one. With --stamp FILE, the defines go to FILE only when they
# differ from what it holds, so that a bench is rebuilt exactly when its defines change.

import json
import os
import shlex
import sys


def listed(table):
    defines = table.get("defines")
    if defines is None:
        return []
    if isinstance(defines, dict):
        return [f"{name}={value}" for name, value in defines.items()]
    return list(defines) if isinstance(defines, (list, tuple)) else [defines]


def main(arguments):
    stamp = None
    description = "design.json"
    while arguments[:1] in (["--stamp"], ["--design"]):
        if len(arguments) < 2:
            sys.exit(f"bench_defines.py: {arguments[0]} needs a file name")
        if arguments[0] == "--stamp":
            stamp = arguments[1]
        else:
            description = arguments[1]
        arguments = arguments[2:]
    design = json.load(open(description))
    words = listed(design) + listed(design.get("bench") or {})
    for change in arguments:
        name = change.split("=", 1)[0]
        words = [word for word in words if word.split("=", 1)[0] != name]
        if "=" in change:
            words.append(change)
    line = " ".join(shlex.quote(f"-D{word}") for word in words)
    if stamp is None:
        print(line)
    elif not os.path.exists(stamp) or open(stamp).read() != line + "\n":
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as out:
            out.write(line + "\n")


if __name__ == "__main__":
    main(sys.argv[1:])
