#!/usr/bin/env python3
"""The kit's antenna deck, made stricter, on one GDS.

Usage: strict_antenna.py KIT_DECK GDS TOPCELL WORK_DIR

The kit's deck credits a net with its protection diode whatever layer joins
the diode, so a gate whose driver comes in only on a higher metal passes
although its lower metal was etched before that connection existed. The
deck written into WORK_DIR judges each layer's ratio with the connections
made up to that layer: a net that reaches a diode there scores 0, and every
other net is held to the ratios without a diode. Fails when the kit's deck
does not have the lines to change, when KLayout fails, or when its report
is missing, has no rule category or has any marker.
"""
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# Lines of the kit's deck and what they become
CHANGES = [
    (re.compile(r"\{ var => eval\(layer\.to_s\) \}"),
     "{ 'd' => diode, var => eval(layer.to_s) }"),
    (re.compile(r"\"put\('#\{ratio_name\}', area\(#\{var\}\) / area\)\""),
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    (re.compile(r"put\('has_diode', area\(d\) > 0\.16 \? 1 : 0\)"),
     "put('has_diode', 0)"),
]
SCRIPT_DIR = re.compile(r"^(\s*)script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)\s*$", re.M)


def stricter(text, kit_dir):
    for pattern, replacement in CHANGES:
        text, count = pattern.subn(lambda match: replacement, text)
        if count != 1:
            sys.exit("strict_antenna FAIL: the kit's deck has %d lines like %s" % (count, pattern.pattern))
    # the copy lives elsewhere but reads the kit's rule values
    text, count = SCRIPT_DIR.subn(lambda match: "%sscript_dir = '%s'" % (match.group(1), kit_dir), text)
    if count != 1:
        sys.exit("strict_antenna FAIL: the kit's deck has %d script_dir lines" % count)
    return text


def markers(report):
    root = ElementTree.parse(report).getroot()
    categories = [category.findtext("name") for category in root.iter("category")]
    counts = {}
    for item in root.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        counts[name] = counts.get(name, 0) + 1
    return categories, counts


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    kit_deck, gds, topcell, work = sys.argv[1:]
    if not os.path.isfile(gds):
        sys.exit("strict_antenna FAIL: no GDS %s" % gds)
    os.makedirs(work, exist_ok=True)
    with open(kit_deck) as deck_file:
        text = stricter(deck_file.read(), os.path.dirname(os.path.abspath(kit_deck)))
    deck = os.path.join(work, "strict_antenna.drc")
    with open(deck, "w") as deck_file:
        deck_file.write(text)

    report = os.path.join(work, "strict_antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    with open(os.path.join(work, "klayout.log"), "w") as log:
        result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", "input=" + os.path.abspath(gds),
                                 "-rd", "topcell=" + topcell, "-rd", "report=" + os.path.abspath(report)],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(report):
        sys.exit("strict_antenna FAIL: KLayout exit %d, report %s" % (result.returncode, os.path.isfile(report)))

    categories, counts = markers(report)
    rules = [name for name in categories if name and name.startswith("Ant.")]
    total = sum(counts.values())
    worst = ", ".join("%s %d" % item for item in sorted(counts.items(), key=lambda item: -item[1])[:4])
    verdict = "PASS" if rules and total == 0 else "FAIL"
    print("strict_antenna %s: %s %s, %d rule categories, %d markers%s"
          % (verdict, gds, topcell, len(rules), total, " (%s)" % worst if worst else ""))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
