#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ci_times.py                     CI step times into the README table
# ----------------------------------------------------------------------------
"""Write the step times of a CI run into the Time column of the README's CI
table. Only the cells of that column change: the table is found by its
header row, each row by its step name, and every other line is left as it
is. A step of the run without a row, a row without a step of the run, or a
row whose Time cell cannot be found is an error, and nothing is written."""

import argparse
import csv
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^Step\s+Group\s+Threads\s+Needs\s+Limit\s+Time\s*$")
RULE = re.compile(r"^=+(\s+=+)+\s*$")


def table_rows(lines):
    """Line numbers of the table's rows and the Time column's start."""
    for number, line in enumerate(lines):
        if HEADER.match(line):
            break
    else:
        raise ValueError("no CI table with the header 'Step Group Threads Needs Limit Time'")
    if number < 1 or not RULE.match(lines[number - 1]) or number + 1 >= len(lines) \
            or not RULE.match(lines[number + 1]):
        raise ValueError(f"line {number + 1}: the CI table's header is not between rules")
    column = lines[number].index("Time")
    rows = []
    for row in range(number + 2, len(lines)):
        if RULE.match(lines[row]):
            return rows, column
        rows.append(row)
    raise ValueError("the CI table has no closing rule")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--times", type=Path, required=True, help="times.csv of a CI run")
    parser.add_argument("--readme", type=Path, required=True)
    args = parser.parse_args()

    with args.times.open() as handle:
        times = {row["step"]: row for row in csv.DictReader(handle)}
    if not times:
        print(f"ci_times: {args.times} has no steps")
        return 1

    lines = args.readme.read_text().splitlines()
    try:
        rows, column = table_rows(lines)
    except ValueError as error:
        print(f"ci_times: {args.readme}: {error}")
        return 1

    faults = []
    seen = set()
    for row in rows:
        line = lines[row]
        step = line.split()[0] if line.strip() else ""
        if step not in times:
            faults.append(f"line {row + 1}: step '{step}' did not run")
            continue
        if len(line) < column or line[column - 1] != " ":
            faults.append(f"line {row + 1}: no Time cell at column {column + 1}")
            continue
        seen.add(step)
        result = times[step]
        cell = f"{int(result['seconds']) / 60:.1f} min" if result["state"] in ("pass", "open") \
            else "failed"
        lines[row] = line[:column] + cell
    for step in sorted(set(times) - seen):
        if not any(fault.endswith(f"'{step}' did not run") for fault in faults):
            faults.append(f"step '{step}' has no row in the table")

    if faults:
        for fault in faults:
            print(f"ci_times: {fault}")
        return 1
    args.readme.write_text("\n".join(lines) + "\n")
    print(f"ci_times: {len(seen)} times written into {args.readme}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
