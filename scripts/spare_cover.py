#!/usr/bin/env python3
"""How many spare islands a routed level needs for its registers.

Usage: spare_cover.py DEF LEF REACH_UM

Reads the registers and islands of a routed DEF, with cell sizes from the
standard-cell LEF. Prints how many of the placed islands the registers'
final places still need, a fresh cover of those places found by a greedy
search with pruning and two-for-one exchanges, and a lower bound from
registers that no single island can reach together. The search is a
heuristic, so the true least count lies between the bound and the cover.
"""
import collections
import random
import re
import sys

REGISTER = re.compile(r"sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfrbpq|dllrq|dlhq|dlhrq|dllq)_")
SPARE = re.compile(r"spare_(\d+)_")
GRID_UM = 10.0
BUCKET_UM = 100.0


def cell_sizes(path):
    sizes = {}
    macro = None
    with open(path) as lef_file:
        for line in lef_file:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_level(path, sizes):
    registers = []
    islands = collections.defaultdict(list)
    units = 1000
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if place is None or fields[2] not in sizes:
                    continue
                x = int(place.group(1)) / units
                y = int(place.group(2)) / units
                width, height = sizes[fields[2]]
                if place.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                island = SPARE.match(fields[1])
                if island:
                    islands[int(island.group(1))].append((x, y, x + width, y + height))
                elif REGISTER.match(fields[2]):
                    registers.append((x + width / 2, y + height / 2))
    boxes = {}
    for number, cells in islands.items():
        boxes[number] = (min(c[0] for c in cells), min(c[1] for c in cells),
                         max(c[2] for c in cells), max(c[3] for c in cells))
    return registers, boxes


def distance(point, box):
    return max(box[0] - point[0], 0, point[0] - box[2]) + max(box[1] - point[1], 0, point[1] - box[3])


def prune(chosen, total):
    # drop the island that covers least while the rest still cover all
    for cover in sorted(chosen, key=len):
        rest = [other for other in chosen if other is not cover]
        if len(set().union(*rest)) == total:
            return prune(rest, total)
    return chosen


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    reach = float(sys.argv[3])
    registers, boxes = read_level(sys.argv[1], cell_sizes(sys.argv[2]))
    if not registers or not boxes:
        sys.exit("spare_cover: %d registers and %d islands in %s" % (len(registers), len(boxes), sys.argv[1]))
    total = len(registers)
    farthest = max(min(distance(point, box) for box in boxes.values()) for point in registers)
    print("%d registers, %d islands placed, the farthest register %.1f um from one" % (total, len(boxes), farthest))

    # placed islands that the final places still need
    placed = [frozenset(i for i, point in enumerate(registers) if distance(point, box) <= reach)
              for box in boxes.values()]
    if len(set().union(*placed)) < total:
        print("placed islands leave registers beyond %.0f um" % reach)
    else:
        print("placed islands that the final places need: %d" % len(prune(placed, total)))

    # candidate places on a grid, each with the shape of most islands
    shapes = collections.Counter((round(box[2] - box[0], 2), round(box[3] - box[1], 2)) for box in boxes.values())
    width, height = shapes.most_common(1)[0][0]
    buckets = collections.defaultdict(list)
    for i, (x, y) in enumerate(registers):
        buckets[(int(x // BUCKET_UM), int(y // BUCKET_UM))].append(i)
    xs = [point[0] for point in registers]
    ys = [point[1] for point in registers]
    candidates = []
    y = min(ys) - reach
    while y <= max(ys) + reach:
        x = min(xs) - reach - width
        while x <= max(xs) + reach:
            box = (x, y, x + width, y + height)
            near = []
            for column in range(int((x - reach) // BUCKET_UM) - 1, int((x + width + reach) // BUCKET_UM) + 2):
                for row in range(int((y - reach) // BUCKET_UM) - 1, int((y + height + reach) // BUCKET_UM) + 2):
                    near.extend(i for i in buckets.get((column, row), ()) if distance(registers[i], box) <= reach)
            if near:
                candidates.append(frozenset(near))
            x += GRID_UM
        y += GRID_UM

    # greedy cover
    left = set(range(total))
    chosen = []
    while left:
        best = max(candidates, key=lambda cover: len(cover & left))
        chosen.append(best)
        left -= best
    greedy = len(chosen)
    chosen = prune(chosen, total)

    # two islands whose own registers one place can reach become one
    improved = True
    while improved:
        improved = False
        count = collections.Counter(i for cover in chosen for i in cover)
        for a in range(len(chosen)):
            for b in range(a + 1, len(chosen)):
                own = {i for i in chosen[a] | chosen[b] if count[i] == (i in chosen[a]) + (i in chosen[b])}
                single = next((cover for cover in candidates if own <= cover), None)
                if single is not None:
                    chosen = [cover for k, cover in enumerate(chosen) if k not in (a, b)] + [single]
                    improved = True
                    break
            if improved:
                break
    print("fresh cover of the final places: %d islands (greedy %d)" % (len(chosen), greedy))

    # registers pairwise farther apart than any island can reach
    apart = 2 * reach + width + height
    best = []
    for seed in range(300):
        random.seed(seed)
        picked = []
        for i in random.sample(range(total), total):
            x, y = registers[i]
            if all(abs(x - registers[j][0]) + abs(y - registers[j][1]) > apart for j in picked):
                picked.append(i)
        if len(picked) > len(best):
            best = picked
    print("lower bound: %d registers pairwise over %.1f um apart" % (len(best), apart))


if __name__ == "__main__":
    main()
