#!/usr/bin/env python3
"""Picture of the routed ECO top with the ECO's cells marked, as a PPM.

Usage: picture.py RELEASE_DEF ECO_DEF ECO_REPORT OUT.ppm
Partitions are grey, release 1.1's cells light grey, the cells that the
ECO copied in (cone gates, flops, leaf buffers) red, the repair's buffers
blue, and the places of the gates that it removed black. Fill is not drawn.
Each pixel is 4 um square and each marked cell a 3 by 3 pixel square.
"""
import re
import sys

PIXEL_UM = 4.0


def components(path):
    cells = {}
    units = 1000
    die = None
    with open(path) as def_file:
        inside = False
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
                    cells[fields[1]] = (fields[2], int(place.group(1)) / units, int(place.group(2)) / units)
    if die is None or not cells:
        sys.exit(f"{path}: no die area or no placed component")
    return die, cells


def main(arguments):
    if len(arguments) != 4:
        print(__doc__)
        return 1
    release_def, eco_def, report, output = arguments
    _, before = components(release_def)
    (width, height), after = components(eco_def)
    copied = set()
    for line in open(report):
        fields = line.split()
        if fields and fields[0] == "leaf":
            copied.add(fields[1])
    removed = [name for name in before if name not in after and not before[name][0].startswith("sg13g2_fill")]

    columns = int(width / PIXEL_UM) + 1
    rows = int(height / PIXEL_UM) + 1
    image = bytearray(b"\xff" * (columns * rows * 3))

    def paint(x, y, colour, size=0):
        column = int(x / PIXEL_UM)
        row = rows - 1 - int(y / PIXEL_UM)
        for dy in range(-size, size + 1):
            for dx in range(-size, size + 1):
                if 0 <= column + dx < columns and 0 <= row + dy < rows:
                    offset = ((row + dy) * columns + column + dx) * 3
                    image[offset:offset + 3] = colour

    blocks = []
    for name, (master, x, y) in after.items():
        if master == "deskew_partition":
            blocks.append((x, y))
    # The partitions' size comes from their placement in a row
    for x, y in blocks:
        for column in range(int(x / PIXEL_UM), int((x + 1375.2) / PIXEL_UM)):
            for row in range(int(y / PIXEL_UM), int((y + 1160.0) / PIXEL_UM)):
                paint(column * PIXEL_UM, row * PIXEL_UM, b"\xb4\xb4\xb4")
    counts = {"copied": 0, "repair": 0, "removed": len(removed)}
    for name, (master, x, y) in after.items():
        if master.startswith("sg13g2_fill") or master == "deskew_partition":
            continue
        if name in before:
            paint(x, y, b"\xc8\xc8\xc8")
    for name in removed:
        _, x, y = before[name]
        paint(x, y, b"\x00\x00\x00", 1)
    for name, (master, x, y) in after.items():
        if name in before or master.startswith("sg13g2_fill"):
            continue
        if name.startswith("eco_") or name.replace("\\", "") in {flop.replace("\\", "") for flop in copied}:
            paint(x, y, b"\xdc\x14\x14", 1)
            counts["copied"] += 1
        else:
            paint(x, y, b"\x14\x3c\xdc", 1)
            counts["repair"] += 1
    with open(output, "wb") as picture:
        picture.write(f"P6 {columns} {rows} 255\n".encode())
        picture.write(image)
    print(f"copied {counts['copied']} repair {counts['repair']} removed {counts['removed']}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
