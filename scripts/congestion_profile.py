#!/usr/bin/env python3
# ======================================================================
# congestion_profile.py
# Routing congestion by column and direction from heat map dumps
# ======================================================================

"""Summarizes the heat map dumps of scripts/congestion_map.tcl.

    congestion_profile.py PREFIX [--column 5.4]

Reads PREFIX_vertical.csv and PREFIX_horizontal.csv (usage over capacity
in percent for each cell of the map) and prints, for each direction, the
mean and the highest cell, the share of cells over 90 and 100 percent,
and the vertical usage by column from west to east, so that the columns
with the least vertical demand show.
"""

import argparse
import sys


def read_map(path):
    cells = []
    try:
        with open(path) as stream:
            header = stream.readline()
            if not header.startswith("x0,y0,x1,y1"):
                sys.exit(f"FAIL {path}: unexpected header {header.strip()}")
            for line in stream:
                x0, y0, x1, y1, value = (float(field) for field in line.split(","))
                cells.append((x0, y0, x1, y1, value))
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL {path}: {error}")
    if not cells:
        sys.exit(f"FAIL {path}: no cell")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("prefix")
    parser.add_argument("--column", type=float, default=5.4, help="column width of the profile, um")
    args = parser.parse_args()

    maps = {direction: read_map(f"{args.prefix}_{direction}.csv") for direction in ("vertical", "horizontal")}
    print(f"{'direction':<11} {'cells':>6} {'mean %':>7} {'max %':>7} {'>90 %':>6} {'>100 %':>7}")
    for direction, cells in maps.items():
        values = [cell[4] for cell in cells]
        over90 = sum(value > 90 for value in values)
        over100 = sum(value > 100 for value in values)
        print(f"{direction:<11} {len(values):>6} {sum(values) / len(values):>7.1f} {max(values):>7.1f} "
              f"{over90:>6} {over100:>7}")

    # Area-weighted vertical usage in each column
    cells = maps["vertical"]
    x_max = max(cell[2] for cell in cells)
    columns = int(x_max // args.column) + 1
    weight = [0.0] * columns
    total = [0.0] * columns
    peak = [0.0] * columns
    for x0, y0, x1, y1, value in cells:
        column = min(int(((x0 + x1) / 2) // args.column), columns - 1)
        area = (x1 - x0) * (y1 - y0)
        weight[column] += area
        total[column] += area * value
        peak[column] = max(peak[column], value)
    print(f"\nvertical usage by column of {args.column} um, west to east")
    print(f"{'x0 um':>7} {'x1 um':>7} {'mean %':>7} {'max %':>7}")
    for column in range(columns):
        if weight[column] == 0:
            continue
        print(f"{column * args.column:>7.1f} {(column + 1) * args.column:>7.1f} "
              f"{total[column] / weight[column]:>7.1f} {peak[column]:>7.1f}")


if __name__ == "__main__":
    main()
