#!/usr/bin/env python3
"""Placed cells of routed levels by the step that added them.

Usage: cell_classes.py LEVEL[:COPIES]=DEF ...
Reads the COMPONENTS section of each DEF. Fill cells are left out. Spare
cells (spare_*, and the spare port cells at the top) come first; then a
cell is classed by its master (diodes, ties), then by the name prefix the
flow gives it; the rest came from synthesis. An ECO names the cells that it
places eco_*, and their class is listed only where some level has them.
Exits 1 on an unreadable DEF or one with no placed cells.
"""
import re
import sys

CLASSES = [
    ("spare cells", lambda name, master: re.match(r"(spare_|u_partition_\d+_spare_)", name) is not None),
    ("antenna diodes", lambda name, master: "antenna" in master),
    ("tie cells", lambda name, master: master.startswith("sg13g2_tie")),
    ("clock tree", lambda name, master: name.startswith(("clkbuf_", "clkload"))),
    ("hold repair", lambda name, master: re.match(r"hold\d", name) is not None),
    ("port buffers", lambda name, master: name.startswith(("input", "output", "port_buffer"))),
    ("scan (lockups, chain ends)", lambda name, master: name.startswith(("scan_lockup_", "scan_end_"))),
    ("fanout and timing repair", lambda name, master: name.startswith(
        ("load_slew", "rebuffer", "fanout", "remap", "max_cap", "max_length", "split", "wire", "gate_clone"))),
    ("ECO", lambda name, master: name.startswith("eco_")),
]
OPTIONAL = {"ECO"}


def read_def(path):
    cells = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells.append((match.group(1).replace("\\", ""), match.group(2)))
    return cells


def main(arguments):
    if not arguments:
        print("FAIL cell_classes: no LEVEL=DEF given")
        return 1
    names = [name for name, _ in CLASSES] + ["synthesis"]
    table = {}
    for argument in arguments:
        level, _, path = argument.partition("=")
        level, _, copies = level.partition(":")
        copies = int(copies or 1)
        try:
            cells = read_def(path)
        except OSError as error:
            print(f"FAIL cell_classes: {error}")
            return 1
        counts = dict.fromkeys(names, 0)
        for name, master in cells:
            if "fill" in master or "decap" in master:
                continue
            for label, test in CLASSES:
                if test(name, master):
                    counts[label] += 1
                    break
            else:
                counts["synthesis"] += 1
        if sum(counts.values()) == 0:
            print(f"FAIL cell_classes: no placed cells in {path}")
            return 1
        table[level] = (counts, copies)

    levels = list(table)
    header = ["Class"] + [f"{level} (x{table[level][1]})" for level in levels] + ["Block"]
    rows = []
    totals = dict.fromkeys(levels, 0)
    grand = 0
    for label in ["synthesis"] + [name for name, _ in CLASSES]:
        if label in OPTIONAL and not any(table[level][0][label] for level in levels):
            continue
        row = [label]
        block = 0
        for level in levels:
            counts, copies = table[level]
            row.append(f"{counts[label]:,}")
            totals[level] += counts[label]
            block += counts[label] * copies
        grand += block
        rows.append(row + [f"{block:,}"])
    rows.append(["placed"] + [f"{totals[level]:,}" for level in levels] + [f"{grand:,}"])
    print(".. list-table::\n   :header-rows: 1\n")
    for row in [header] + rows:
        print("   * - " + "\n     - ".join(row))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
