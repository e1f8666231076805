#!/usr/bin/env python3
"""Picture of a routed level with its spare cells marked, as a PPM.

Usage: spare_picture.py DEF OUT.ppm PIXEL_UM [LEF ...]
Macros and partitions, whose sizes come from the LEFs, are dark grey, other
cells light grey, spare islands red, the spare port cells blue and the
revision tie pairs green. Fill is not drawn. Each marked cell is drawn 3 by
3 pixels, so a small island stays visible. Fails on a DEF without placed
cells or without spares.
"""
import re
import sys

WHITE = (255, 255, 255)
CELL = (200, 200, 200)
BLOCK = (110, 110, 110)
ISLAND = (220, 30, 30)
PORT = (40, 70, 220)
REVISION = (20, 160, 40)


def components(path):
    cells = []
    units = 1000
    die = None
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if place:
                    cells.append((fields[1], fields[2], int(place.group(1)) / units, int(place.group(2)) / units))
    if die is None or not cells:
        sys.exit(f"{path}: no die area or no placed component")
    return die, cells


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def colour(name, master):
    if re.match(r"spare_\d+_", name):
        return ISLAND
    if re.match(r"(spare_(in|out)_|u_partition_\d+_spare_)", name):
        return PORT
    if name.startswith(r"g_revision\["):
        return REVISION
    if master.startswith("RM_") or master == "deskew_partition":
        return BLOCK
    return CELL


def main(arguments):
    if len(arguments) < 3:
        sys.exit(__doc__)
    pixel = float(arguments[2])
    sizes = macro_sizes(arguments[3:])
    (width, height), cells = components(arguments[0])
    columns = int(width / pixel) + 1
    lines = int(height / pixel) + 1
    image = [[WHITE] * columns for _ in range(lines)]

    def paint(x, y, shade, span_x, span_y):
        for dy in range(span_y):
            for dx in range(span_x):
                column = int(x / pixel) + dx
                line = lines - 1 - (int(y / pixel) + dy)
                if 0 <= column < columns and 0 <= line < lines:
                    image[line][column] = shade

    # Blocks and plain cells first, then the spares over them
    marked = 0
    for name, master, x, y in cells:
        shade = colour(name, master)
        if "fill" in master or shade in (ISLAND, PORT, REVISION):
            continue
        if shade == BLOCK and master in sizes:
            block_width, block_height = sizes[master]
            paint(x, y, shade, int(block_width / pixel) + 1, int(block_height / pixel) + 1)
        else:
            paint(x, y, shade, 1, 1)
    for name, master, x, y in cells:
        shade = colour(name, master)
        if shade in (ISLAND, PORT, REVISION):
            paint(x, y, shade, 3, 3)
            marked += 1
    if marked == 0:
        sys.exit(f"{arguments[0]}: no spare cells to mark")
    with open(arguments[1], "w") as out:
        out.write(f"P3\n{columns} {lines}\n255\n")
        for row in image:
            out.write(" ".join(f"{r} {g} {b}" for r, g, b in row) + "\n")
    print(f"{marked} spare cells marked in {columns} by {lines} pixels")


if __name__ == "__main__":
    main(sys.argv[1:])
