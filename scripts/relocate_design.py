#!/usr/bin/env python3
"""Rewrite the paths of a copied design.json so that they point into the copy of the sources."""

import argparse
import json
import os
import sys

# keys that hold a path or a list of paths, by their place in the file
PATH_KEYS = [
    ("files",),
    ("inc",),
    ("spec",),
    ("model",),
    ("bench", "files"),
    ("bench", "inc"),
    ("bench", "data"),
    ("flow", "config"),
    ("flow", "sdc"),
    ("lineage", "documents"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="folder of the copy, from the project's root, holding the design.json to rewrite")
    args = parser.parse_args()

    path = os.path.join(args.copy, "design.json")
    with open(path) as source:
        design = json.load(source)

    # A path into the copy gets the copy's folder in front. One that the copy lacks, such as the
    # specification or the constraints, stays on the project's file, and one that names nothing fails.
    failures = 0
    moved = 0
    kept = []

    def relocate(value):
        nonlocal failures, moved
        if os.path.exists(os.path.join(args.copy, value)):
            moved += 1
            return os.path.join(args.copy, value)
        if os.path.exists(value):
            kept.append(value)
            return value
        print(f"relocate_design: FAIL {value} is neither in {args.copy} nor in the project")
        failures += 1
        return value

    for keys in PATH_KEYS:
        holder = design
        for key in keys[:-1]:
            holder = holder.get(key, {}) if isinstance(holder, dict) else {}
        if not isinstance(holder, dict) or holder.get(keys[-1]) is None:
            continue
        value = holder[keys[-1]]
        if isinstance(value, list):
            holder[keys[-1]] = [relocate(item) for item in value]
        else:
            holder[keys[-1]] = relocate(value)

    if failures:
        sys.exit(1)
    with open(path, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")
    print(f"relocate_design: {moved} paths now point into {args.copy}")
    if kept:
        print(f"relocate_design: {len(kept)} stay in the project: {', '.join(kept)}")


if __name__ == "__main__":
    main()
