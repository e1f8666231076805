#!/usr/bin/env python3
"""Map of the static drop of one supply net, from the voltage report of a
power-grid analysis (Instance,Terminal,Layer,X location,Y location,Voltage).

Usage: ir_map.py VOLTAGE_CSV NET SUPPLY_V WIDTH_UM HEIGHT_UM OUT.ppm
For a ground net the drop is the voltage itself, for a power net the supply
less the voltage. Each pixel is 10 um square and shows the worst drop of the
cells in it, from dark blue (none) to red (the worst on the map). Exits 1
on an unreadable or empty report.
"""
import csv
import sys

PIXEL_UM = 10.0


def colour(fraction):
    # dark blue, cyan, yellow, red
    stops = [(0.0, (20, 20, 120)), (0.33, (0, 200, 220)), (0.66, (240, 230, 40)), (1.0, (220, 20, 20))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return bytes(int(a + t * (b - a)) for a, b in zip(c0, c1))
    return bytes(stops[-1][1])


def main(arguments):
    if len(arguments) != 6:
        print(__doc__)
        return 1
    path, net, supply, width, height, out = arguments
    supply, width, height = float(supply), float(width), float(height)
    columns, rows = int(width / PIXEL_UM) + 1, int(height / PIXEL_UM) + 1
    grid = [[None] * columns for _ in range(rows)]
    worst = None
    try:
        with open(path) as handle:
            for record in csv.DictReader(handle):
                x, y = float(record["X location"]), float(record["Y location"])
                volts = float(record["Voltage"])
                drop = volts if net.upper().startswith("VSS") else supply - volts
                column, row = int(x / PIXEL_UM), int(y / PIXEL_UM)
                if not (0 <= column < columns and 0 <= row < rows):
                    print(f"FAIL ir_map: {record['Instance']} at ({x}, {y}) lies outside the outline")
                    return 1
                if grid[row][column] is None or drop > grid[row][column]:
                    grid[row][column] = drop
                if worst is None or drop > worst[0]:
                    worst = (drop, record["Instance"], x, y)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL ir_map: {path}: {error}")
        return 1
    if worst is None or worst[0] <= 0.0:
        print(f"FAIL ir_map: no drop in {path}")
        return 1

    with open(out, "wb") as image:
        image.write(f"P6 {columns} {rows} 255\n".encode())
        for row in reversed(grid):
            for drop in row:
                image.write(b"\x00\x00\x00" if drop is None else colour(max(0.0, drop) / worst[0]))
    print(f"{net}: worst drop {1000 * worst[0]:.2f} mV ({100 * worst[0] / supply:.3f}%) "
          f"at {worst[1]} ({worst[2]:.1f}, {worst[3]:.1f}); map {columns} x {rows} pixels of {PIXEL_UM:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
