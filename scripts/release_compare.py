#!/usr/bin/env python3
"""Sign-off figures of one level in two runs, side by side, for a run record.

Usage: release_compare.py LEVEL BEFORE_REPORT AFTER_REPORT [BEFORE_NAME AFTER_NAME]
Reads the report.json of two whole sign-off runs of a level and prints a
reStructuredText table: setup and hold slack in every mode at the slow and
fast corners, the worst slew and load against their limits at the slow
corner, the static drop of each rail, power on the workload, the cell count
and area, and the die. Exits 1 if a report is missing or unreadable, or a
figure or item is absent from either, so that a table is never printed
with a gap.
"""
import json
import re
import sys

MODES = ["func", "shift", "capture", "mbist"]
CORNERS = [("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m40C")]


class Missing(Exception):
    pass


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise Missing(f"{path}: {error}")


def figure(report, key):
    value = report.get("figures", {}).get(key)
    if value is None:
        raise Missing(f"{report.get('name', '?')}: no figure {key}")
    return value


def item_text(report, check, name):
    items = report.get("checks", {}).get(check, {}).get("items", [])
    for item in items:
        if item.get("name") == name:
            return item.get("text", "")
    raise Missing(f"{report.get('name', '?')}: no item {check} {name}")


def worst(report, kind):
    """Worst slew or load at the slow corner in function mode: text of the item."""
    text = item_text(report, "electrical", f"{kind}/func/slow_1p08V_125C")
    match = re.search(r"worst (\S+) ([0-9.]+) (ns|fF) \(at most ([0-9.]+)\)", text)
    if not match:
        raise Missing(f"{report.get('name', '?')}: unread {kind} item: {text}")
    return f"{match.group(2)} of {match.group(4)} {match.group(3)}"


def drop(report, rail):
    text = item_text(report, "ir", f"drop/{rail}")
    match = re.match(r"([0-9.]+) %", text)
    if not match:
        raise Missing(f"{report.get('name', '?')}: unread drop item: {text}")
    return f"{float(match.group(1)):.3f}%"


def rows(report):
    out = []
    for mode in MODES:
        for short, corner in CORNERS:
            setup = figure(report, f"setup_slack_{mode}_{corner}_ns")
            hold = figure(report, f"hold_slack_{mode}_{corner}_ns")
            out.append((f"{mode}, {short}: setup / hold slack", f"{setup:+.3f} / {hold:+.3f} ns"))
    out.append(("worst slew, slow", worst(report, "slew")))
    out.append(("worst load, slow", worst(report, "capacitance")))
    out.append(("static drop VDD / VSS", f"{drop(report, 'VDD')} / {drop(report, 'VSS')}"))
    out.append(("power on the workload", f"{figure(report, 'power_mw'):.2f} mW"))
    out.append(("standard cells placed", f"{int(figure(report, 'placed_cells')):,}"))
    out.append(("standard cell area", f"{figure(report, 'cell_area_um2'):,.0f} um2"))
    out.append(("die", f"{figure(report, 'die_width_um'):,.2f} by {figure(report, 'die_height_um'):,.2f} um"))
    return out


def main(arguments):
    if len(arguments) not in (3, 5):
        print(__doc__)
        return 1
    level, before_path, after_path = arguments[:3]
    names = arguments[3:5] if len(arguments) == 5 else ["before", "after"]
    try:
        before = rows(load(before_path))
        after = rows(load(after_path))
    except Missing as error:
        print(f"FAIL release_compare: {error}")
        return 1
    print(".. list-table::\n   :header-rows: 1\n")
    print(f"   * - {level}\n     - {names[0]}\n     - {names[1]}")
    for (label, old), (_, new) in zip(before, after):
        print(f"   * - {label}\n     - {old}\n     - {new}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
