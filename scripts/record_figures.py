#!/usr/bin/env python3
"""Writes runs/signoff.csv, the figures that sign-off's record check holds
later runs to, from the report.json of sign-off runs.

Usage: record_figures.py CSV NAME=REPORT_JSON ...
For each NAME, the figures that CSV already lists for it take the run's
values; a NAME not given keeps its rows. A figure missing from a report, an
unreadable report or a NAME that CSV does not list stops the script with
exit 1 and leaves CSV as it was.
"""
import csv
import json
import sys


def main(arguments):
    if len(arguments) < 2:
        sys.exit(__doc__)
    path = arguments[0]
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table))
    wanted = {}
    for row in rows:
        wanted.setdefault(row["name"], []).append(row["figure"])

    values = {}
    for argument in arguments[1:]:
        name, _, report = argument.partition("=")
        if name not in wanted:
            sys.exit(f"{name}: not in {path}")
        try:
            with open(report) as source:
                figures = json.load(source)["figures"]
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"{report}: {error}")
        missing = [figure for figure in wanted[name] if figure not in figures]
        if missing:
            sys.exit(f"{report}: no figure {', '.join(missing)}")
        values[name] = figures

    with open(path, "w", newline="") as table:
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        for row in rows:
            value = row["value"]
            if row["name"] in values:
                value = f"{values[row['name']][row['figure']]:g}"
            writer.writerow([row["name"], row["figure"], value])
    print(f"{path}: figures of {', '.join(values)} written")


if __name__ == "__main__":
    main(sys.argv[1:])
