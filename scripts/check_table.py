#!/usr/bin/env python3
"""Run table completeness."""

import argparse
import csv
import re
import sys

HEADER = ["run", "date", "level", "stage", "wns_ps", "tns_ps", "hold_ps", "overflow", "drc",
          "area_um2", "cells", "notes"]
NUMBERS = ["wns_ps", "tns_ps", "hold_ps", "overflow", "drc", "area_um2", "cells"]
DATE = re.compile(r"^\d{4}-\d{2}-\d{2}$")

# Rows up to the last row of this run are older than the rule and not judged
FIRST_JUDGED_AFTER = "rel-3"

# Columns each stage must fill, in flow order. A run that stops after global
# routing is a groute row, and a route row has been through detailed routing.
STAGES = {
    "synthesis": ["area_um2", "cells"],
    "place": ["area_um2", "cells", "wns_ps"],
    "cts": ["area_um2", "cells", "wns_ps", "hold_ps"],
    "groute": ["area_um2", "cells", "wns_ps", "hold_ps", "overflow"],
    "route": ["area_um2", "cells", "wns_ps", "hold_ps", "overflow", "drc"],
    "final": ["area_um2", "cells", "wns_ps", "hold_ps", "overflow", "drc"],
    "eco": ["area_um2", "cells", "wns_ps", "hold_ps", "overflow", "drc"],
    "signoff": ["area_um2", "cells"],
}
LEVELS = ["veq_slice", "veq_adapt", "veq_top"]
TIMING_ONLY = "flat"
SUMMARY = "all"

# Flat timing rows carry no layout of their own
TIMING = ["wns_ps", "hold_ps"]


def log(message):
    print(f"check-table: {message}", flush=True)


def required(level, stage):
    columns = STAGES[stage]
    if level == TIMING_ONLY:
        return [column for column in columns if column in TIMING]
    if stage == "signoff" and level == "veq_top":
        return columns + ["overflow"]
    return columns


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows:
        raise ValueError(f"{path} is empty")
    if rows[0] != HEADER:
        raise ValueError(f"{path}: header is '{','.join(rows[0])}', expected '{','.join(HEADER)}'")

    # Rejoin notes that hold commas without quotes
    notes = len(HEADER) - 1
    return [fields[:notes] + [",".join(fields[notes:])] if len(fields) > len(HEADER) else fields
            for fields in rows[1:]]


def problems_of_format(number, fields):
    problems = []
    if not fields:
        return problems
    if len(fields) != len(HEADER):
        return [f"line {number}: {len(fields)} fields, expected {len(HEADER)}"]
    row = dict(zip(HEADER, fields))
    name = f"line {number} ({row['run']}, {row['level']})"
    if not row["run"]:
        problems.append(f"line {number}: run is empty")
    if not DATE.match(row["date"]):
        problems.append(f"{name}: date '{row['date']}' is not YYYY-MM-DD")
    if row["stage"] not in STAGES:
        problems.append(f"{name}: unknown stage '{row['stage']}' (known: {', '.join(STAGES)})")
    if row["level"] not in LEVELS + [TIMING_ONLY, SUMMARY]:
        problems.append(f"{name}: unknown level '{row['level']}'")
    for column in NUMBERS:
        if row[column]:
            try:
                float(row[column])
            except ValueError:
                problems.append(f"{name}: {column} '{row[column]}' is not a number")
    return problems


def problems_of_content(number, row):
    name = f"line {number} ({row['run']}, {row['level']}, {row['stage']})"
    if row["level"] == SUMMARY:
        return [f"{name}: level 'all' must be split into one row per level ({', '.join(LEVELS)})"]
    return [f"{name}: {column} is empty" for column in required(row["level"], row["stage"])
            if not row[column]]


def main():
    parser = argparse.ArgumentParser(
        description=f"Fail where a run after {FIRST_JUDGED_AFTER} leaves empty a column its stage reached.")
    parser.add_argument("table", nargs="?", default="runs/table.csv", help="the run table")
    args = parser.parse_args()

    log(f"reading {args.table}")
    try:
        rows = read_table(args.table)
    except (OSError, ValueError, csv.Error) as error:
        log(f"FAIL cannot read the table: {error}")
        return 1

    # Find where the judged rows begin
    starts = [index for index, fields in enumerate(rows) if fields and fields[0] == FIRST_JUDGED_AFTER]
    if not starts:
        log(f"FAIL no row of run {FIRST_JUDGED_AFTER}, so the judged rows cannot be told apart")
        return 1
    first = starts[-1] + 1
    log(f"{first} rows up to {FIRST_JUDGED_AFTER} not judged, {len(rows) - first} rows after it judged")

    # Read every row, and judge those after the start
    failures = []
    for index, fields in enumerate(rows):
        problems = problems_of_format(index + 2, fields)
        if fields and not problems and index >= first:
            problems = problems_of_content(index + 2, dict(zip(HEADER, fields)))
        failures += problems

    for failure in failures:
        log(f"FAIL {failure}")
    if failures:
        log(f"FAIL, {len(failures)} problem(s) in {args.table}")
        return 1
    log(f"PASS, every row after {FIRST_JUDGED_AFTER} fills the columns of its stage")
    return 0


if __name__ == "__main__":
    sys.exit(main())
