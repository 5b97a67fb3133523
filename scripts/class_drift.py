#!/usr/bin/env python3
# Slack drift by endpoint class between two stages

import argparse
import re
import sys

# The class name fills the first 34 characters of a row, and counts and the worst slack follow.
NAME_WIDTH = 34
ROW = re.compile(r"^\s*(?P<count>\d+)\s+(?P<timed>\d+)(?:\s+\d+)+\s+(?P<worst>-?\d+\.\d|-)$")


def fail(message):
    print(f"class_drift: FAIL {message}")
    sys.exit(1)


# read one table of endpoint_classes.tcl: class name to worst slack, None where nothing is timed
def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if len(lines) < 3 or not lines[0].startswith(("Setup slack by endpoint class", "Hold slack by endpoint class")):
        fail(f"{path} is not a table of slack by endpoint class")
    rows = {}
    for number, line in enumerate(lines[2:], start=3):
        name = line[:NAME_WIDTH].strip()
        match = ROW.match(line[NAME_WIDTH:])
        if not name or not match:
            fail(f"{path} line {number} can't be parsed: {line!r}")
        if name in rows:
            fail(f"{path} line {number} repeats the class {name}")
        worst = match.group("worst")
        rows[name] = None if worst == "-" else float(worst)
    return lines[0], rows


def main():
    parser = argparse.ArgumentParser(description="worst slack of each class in two tables, and its change")
    parser.add_argument("before", help="table of the earlier stage")
    parser.add_argument("after", help="table of the later stage, of the same layout")
    args = parser.parse_args()

    title_before, before = read_table(args.before)
    title_after, after = read_table(args.after)
    if title_before.split(",")[0] != title_after.split(",")[0]:
        fail("the tables measure different things: " + title_before.split(",")[0] + " and " + title_after.split(",")[0])
    # Classes named after a cell master ("other ...", pins that the timer makes endpoints) change name when the recovery
    # stage swaps a threshold, so only they may be missing from one side; they are left out and named.
    differ = set(before) ^ set(after)
    named = sorted(name for name in differ if not name.startswith("other "))
    if named:
        fail("the tables' classes differ: " + ", ".join(named))
    for name in sorted(differ):
        print(f"class_drift: {name} is in one table only and is left out")
        before.pop(name, None)
        after.pop(name, None)

    # write the drift, worst first
    print(f"{'class':34} {'before ps':>10} {'after ps':>10} {'drift ps':>9}")
    rows = [(name, before[name], after[name]) for name in before if before[name] is not None and after[name] is not None]
    rows.sort(key=lambda row: row[2] - row[1])
    for name, first, last in rows:
        print(f"{name:34} {first:10.1f} {last:10.1f} {last - first:+9.1f}")
    print(f"class_drift: {len(rows)} classes compared, worst drift {rows[0][2] - rows[0][1]:+.1f} ps ({rows[0][0]})")


if __name__ == "__main__":
    main()
