#!/usr/bin/env python3
"""Tables of the worst paths from the logs of scripts/worst_paths.tcl, one
log per level, mode and corner.

Usage: worst_paths.py [--count N] [--all-corners] --out TABLES.rst LOG...

Every level and mode gets a list-table of its worst setup paths at the slow
corner and its worst hold paths at the fast corner (with --all-corners, a
second one for the other two), and a summary gives the worst setup and hold
slack of every session. Exits 1 on a missing or failed log, an unparsed
path line, or fewer than N paths (10 by default) for a check.

What limits a path is read from its facts, by the first rule that matches.

Setup and recovery:

1. a max delay on a clock crossing (path group "path delay"): "crossing bound"
2. a start at an SRAM read-data pin: "SRAM read-data arrival", and an end
   at a scan chain's lockup latch, which closes half a cycle early: "lockup
   latch, half a cycle"
3. a start at a partition pin or at the top's pipeline register beside a
   partition (g_partition[N]), with the end elsewhere: "wire from partition
   to hub", and the reverse: "wire from hub to partition"
4. a start at an input port: "input budget" ("reset input budget" for a
   recovery check)
5. an end at an output port: "output budget"
6. a capture clock more than SKEW_NS earlier than the launch clock:
   "clock skew"
7. REPEATERS or more repeaters (load_slew, max_length, rebuffer) on the
   path: "long wire"
8. otherwise: "logic depth"

Hold and removal:

1. a hold buffer of the layout's repair (hold*) on the path: "hold repair
   margin"
2. a start at an input port: "input budget" ("reset input budget" for a
   removal check)
3. an end at an output port: "output budget"
4. an end or start at a partition pin: "hold at partition pin", as the
   partition's view holds its own clock tree, which the skew term here
   leaves out
5. a capture clock more than SKEW_NS later than the launch clock: "clock
   skew"
6. otherwise: "short path"
"""
import argparse
import re
import sys

SKEW_NS = 0.1
REPEATERS = 3
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
LEVELS = ("deskew_partition", "deskew_top")
MODES = ("func", "shift", "capture", "mbist")
SIGNOFF_CORNER = {"setup": "slow", "hold": "fast"}
OTHER_CORNER = {"setup": "fast", "hold": "slow"}

PATH = re.compile(
    r"^path (?P<level>\S+) (?P<mode>\S+) (?P<corner>\S+) (?P<check>setup|hold) (?P<rank>\d+) "
    r"(?P<slack>-?\d+\.\d+) (?P<start>\S+) (?P<end>\S+)(?P<facts>( \w+=\S+)+)$"
)
WORST = re.compile(
    r"^worst (?P<level>\S+) (?P<mode>\S+) (?P<corner>\S+) setup (?P<setup>-?\d+\.\d+) hold (?P<hold>-?\d+\.\d+)$"
)
FACTS = ("group", "data", "skew", "start_kind", "end_kind", "start_block", "end_block",
         "boundary", "repeaters", "hold_buffers", "logic")


class LogError(Exception):
    pass


def read_log(name, count):
    try:
        with open(name) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LogError(f"{name}: {error.strerror}")

    session = None
    worst = None
    done = False
    paths = []
    for line in lines:
        if line.startswith(("paths error", "Error")):
            raise LogError(f"{name}: {line}")
        if line.startswith("worst "):
            match = WORST.match(line)
            if not match:
                raise LogError(f"{name}: unparsed line: {line}")
            session = (match["level"], match["mode"], match["corner"])
            worst = {"setup": float(match["setup"]), "hold": float(match["hold"])}
        elif line.startswith("path "):
            match = PATH.match(line)
            if not match:
                raise LogError(f"{name}: unparsed line: {line}")
            path = match.groupdict()
            path.update(word.split("=", 1) for word in path.pop("facts").split())
            missing = [fact for fact in FACTS if fact not in path]
            if missing:
                raise LogError(f"{name}: no {', '.join(missing)} in: {line}")
            paths.append(path)
        elif line.startswith("paths done "):
            done = True

    if session is None or not done:
        raise LogError(f"{name}: the session did not finish")
    if session[0] not in LEVELS or session[1] not in MODES or session[2] not in CORNERS:
        raise LogError(f"{name}: unknown session {' '.join(session)}")
    for check in ("setup", "hold"):
        ranks = [int(path["rank"]) for path in paths
                 if path["check"] == check and (path["level"], path["mode"], path["corner"]) == session]
        if ranks != list(range(1, count + 1)):
            raise LogError(f"{name}: {len(ranks)} {check} paths of {' '.join(session)}, {count} expected")
    return session, worst, paths


def near_partition(block):
    return block.startswith(("u_partition_", "g_partition["))


def limited_by(path):
    group = path["group"]
    reset = group == "asynchronous"
    start, end = path["start_block"], path["end_block"]
    repeaters = int(path["repeaters"])
    skew = None if path["skew"] == "-" else float(path["skew"])
    wire = f", {repeaters} repeaters" if repeaters else ""

    if path["check"] == "setup":
        if group == "path_delay":
            return "crossing bound"
        if path["start_kind"] == "sram":
            return "SRAM read-data arrival"
        if path["end"].startswith("scan_lockup_"):
            return "lockup latch, half a cycle"
        if near_partition(start) and not near_partition(end):
            return "wire from partition to hub" + wire
        if near_partition(end) and not near_partition(start):
            return "wire from hub to partition" + wire
        if path["start_kind"] == "port":
            return "reset input budget" if reset else "input budget"
        if path["end_kind"] == "port":
            return "output budget"
        if skew is not None and skew < -SKEW_NS:
            return f"clock skew ({skew:+.3f} ns)"
        if repeaters >= REPEATERS:
            return f"long wire ({repeaters} repeaters)"
        return f"logic depth ({path['logic']} cells)"

    if int(path["hold_buffers"]):
        return "hold repair margin"
    if path["start_kind"] == "port":
        return "reset input budget" if reset else "input budget"
    if path["end_kind"] == "port":
        return "output budget"
    if "partition" in (path["start_kind"], path["end_kind"]):
        return "hold at partition pin"
    if skew is not None and skew > SKEW_NS:
        return f"clock skew ({skew:+.3f} ns)"
    return "short path"


def literal(name):
    return f"``{name}``"


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for number, cell in enumerate(row):
            lines.append(f"   {'*' if number == 0 else ' '} - {cell}")
    lines.append("")
    return lines


def path_rows(paths, level, mode, corners):
    rows = []
    for check in ("setup", "hold"):
        chosen = [path for path in paths
                  if (path["level"], path["mode"], path["check"], path["corner"]) == (level, mode, check, corners[check])]
        for path in sorted(chosen, key=lambda path: int(path["rank"])):
            rows.append([f"{check} {path['rank']}", f"{float(path['slack']):.3f}", literal(path["start"]),
                         literal(path["end"]), limited_by(path)])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--all-corners", action="store_true")
    parser.add_argument("--out", required=True)
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    sessions = {}
    paths = []
    try:
        for name in arguments.logs:
            session, worst, found = read_log(name, arguments.count)
            if session in sessions:
                raise LogError(f"{name}: {' '.join(session)} read twice")
            sessions[session] = worst
            paths.extend(found)
    except LogError as error:
        print(f"FAIL worst_paths: {error}")
        return 1

    header = ["Rank", "Slack (ns)", "Startpoint", "Endpoint", "Limited by"]
    widths = [8, 8, 34, 34, 16]
    text = [
        ".. Generated by scripts/worst_paths.py from the logs of scripts/worst_paths.tcl; do not edit.",
        "",
        "Worst paths",
        "===========",
        "",
        "The sessions read sign-off's netlist and parasitics of each level with the level's constraints.",
        "Each path is the worst one to its endpoint, and the rules that name what limits it are given",
        "in scripts/worst_paths.py.",
        "",
    ]
    for level in LEVELS:
        for mode in MODES:
            tables = [(SIGNOFF_CORNER, "setup at slow, hold at fast")]
            if arguments.all_corners:
                tables.append((OTHER_CORNER, "setup at fast, hold at slow"))
            for corners, label in tables:
                rows = path_rows(paths, level, mode, corners)
                if rows:
                    text += list_table(f"{level}, {mode} mode, {label}", widths, header, rows)

    rows = []
    for level in LEVELS:
        for mode in MODES:
            for corner in ("slow", "fast"):
                worst = sessions.get((level, mode, corner))
                if worst:
                    rows.append([level, mode, CORNERS[corner], f"{worst['setup']:.3f}", f"{worst['hold']:.3f}"])
    text += list_table("Worst slack of each session", [20, 10, 20, 12, 12],
                       ["Level", "Mode", "Corner", "Setup (ns)", "Hold (ns)"], rows)

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text))

    print(f"{'level':<18} {'mode':<8} {'corner':<6} {'setup':>8} {'hold':>8}")
    for (level, mode, corner), worst in sessions.items():
        print(f"{level:<18} {mode:<8} {corner:<6} {worst['setup']:8.4f} {worst['hold']:8.4f}")
    print(f"{len(sessions)} sessions, {len(paths)} paths, tables in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
