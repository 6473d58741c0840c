#!/usr/bin/env python3
# ======================================================================
# spare_plan.py
# Sites of the spare cell clusters, from a placed layout's logic density
# ======================================================================
"""Writes the cluster sites that flow/spare_cells.tcl reads.

The sites follow the logic of a reference layout (every placed cell but
taps, fill, decap, macros and earlier spare cells). A greedy cover on a
0.5 um grid takes as the next site the point that brings the most cells
not yet served within --reach of a site, until every cell is served, and
a site whose cells the others also reach is then dropped. Sites keep
--halo from every macro and --edge from the die edge.

    spare_plan.py --def LAYOUT.def --macro-lef A.lef [B.lef ...]
                  --cells-per-set 100000 --reach 11.5 --source RUN
                  --out flow/spare_sites.txt

The reference run is named in the output's header with --source. The
output is a generated file: it is committed, and this script is its
generator. The run is deterministic.
"""

import argparse
import os
import re
import sys

import numpy as np

SKIP = re.compile(r"^(TAPCELL|FILL|DECAP)")


def read_macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, macro_sizes):
    units = 1000.0
    die = None
    cells = []
    macros = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(v) / units for v in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                master = words[2]
                found = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not found:
                    continue
                x, y = float(found.group(2)) / units, float(found.group(3)) / units
                if master in macro_sizes:
                    w, h = macro_sizes[master]
                    if found.group(4) in ("E", "W", "FE", "FW"):
                        w, h = h, w
                    macros.append((x, y, x + w, y + h))
                elif not SKIP.match(master) and not words[1].startswith("spare_"):
                    cells.append((x, y))
    if die is None or not cells:
        sys.exit("spare_plan: no die area or no placed cells in %s" % path)
    return die, np.array(cells), macros


def greedy_cover(cells, reach, allowed, origin, step=0.5):
    """Sites on a grid of step um, each in turn the one that brings the most
    cells not yet served within reach; allowed(x, y) says where a site may go."""
    nx = int(np.ceil((cells[:, 0].max() - origin[0]) / step)) + 2
    ny = int(np.ceil((cells[:, 1].max() - origin[1]) / step)) + 2
    counts = np.zeros((nx, ny))
    ix = np.floor((cells[:, 0] - origin[0]) / step).astype(int)
    iy = np.floor((cells[:, 1] - origin[1]) / step).astype(int)
    np.add.at(counts, (ix, iy), 1)
    radius = int(np.floor(reach / step))
    offsets = [(dx, dy) for dx in range(-radius, radius + 1) for dy in range(-radius, radius + 1)
               if (dx * dx + dy * dy) * step * step <= reach * reach]
    mask = np.array([[allowed(origin[0] + (i + 0.5) * step, origin[1] + (j + 0.5) * step)
                      for j in range(ny)] for i in range(nx)])
    sites = []
    while counts.sum() > 0:
        served = np.zeros_like(counts)
        padded = np.pad(counts, radius)
        for dx, dy in offsets:
            served += padded[radius + dx:radius + dx + nx, radius + dy:radius + dy + ny]
        served[~mask] = -1
        i, j = np.unravel_index(np.argmax(served), served.shape)
        if served[i, j] <= 0:
            sys.exit("spare_plan: cells left that no allowed site reaches")
        sites.append((origin[0] + (i + 0.5) * step, origin[1] + (j + 0.5) * step))
        for dx, dy in offsets:
            a, b = i + dx, j + dy
            if 0 <= a < nx and 0 <= b < ny:
                counts[a, b] = 0
    return sites


def nearest(points, centres):
    dist = np.sqrt(((points[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2))
    return dist.argmin(axis=1), dist.min(axis=1)


def clear_of(site, macros, halo, core):
    """The nearest point to site inside core and outside every macro grown by halo."""
    def clamp(p):
        return (min(max(p[0], core[0]), core[2]), min(max(p[1], core[1]), core[3]))

    grown = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for (x0, y0, x1, y1) in macros]

    def blocked(p):
        return any(x0 < p[0] < x1 and y0 < p[1] < y1 for (x0, y0, x1, y1) in grown)

    start = clamp(site)
    if not blocked(start):
        return start
    # Candidates on the grown macros' edges and corners, kept in the core
    candidates = []
    for (x0, y0, x1, y1) in grown:
        for p in ((x0, start[1]), (x1, start[1]), (start[0], y0), (start[0], y1),
                  (x0, y0), (x0, y1), (x1, y0), (x1, y1)):
            q = clamp(p)
            if not blocked(q):
                candidates.append(q)
    if not candidates:
        sys.exit("spare_plan: no clear point near (%.2f, %.2f)" % site)
    return min(candidates, key=lambda p: (p[0] - site[0]) ** 2 + (p[1] - site[1]) ** 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--cells-per-set", type=int, required=True,
                        help="reference cells served for each copy of the mix at a site")
    parser.add_argument("--reach", type=float, required=True, help="um from a cell to its cluster's site")
    parser.add_argument("--halo", type=float, default=3.0, help="um kept clear around each macro")
    parser.add_argument("--edge", type=float, default=3.5, help="um kept from the die edge")
    parser.add_argument("--placement-halo", type=float, default=0.0,
                        help="um around each macro where the reference's global placement may leave "
                             "cells that detailed placement moves out; such cells are left out")
    parser.add_argument("--source", required=True, help="the run that made the reference layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, cells, macros = read_def(args.def_file, read_macro_sizes(args.macro_lef))
    if args.placement_halo > 0:
        halo = args.placement_halo
        inside = np.array([any(x0 - halo < x < x1 + halo and y0 - halo < y < y1 + halo
                               for (x0, y0, x1, y1) in macros) for x, y in cells])
        cells = cells[~inside]
    core = (die[0] + args.edge, die[1] + args.edge, die[2] - args.edge, die[3] - args.edge)
    grown = [(x0 - args.halo, y0 - args.halo, x1 + args.halo, y1 + args.halo) for (x0, y0, x1, y1) in macros]

    def allowed(x, y):
        return (core[0] <= x <= core[2] and core[1] <= y <= core[3]
                and not any(x0 <= x <= x1 and y0 <= y <= y1 for (x0, y0, x1, y1) in grown))

    sites = greedy_cover(cells, args.reach, allowed, (die[0], die[1]))
    # A site whose cells all lie within reach of the others goes, the
    # site that serves the fewest first
    while len(sites) > 1:
        labels, _ = nearest(cells, np.array(sites))
        dropped = False
        for k in sorted(range(len(sites)), key=lambda k: (labels == k).sum()):
            rest = sites[:k] + sites[k + 1:]
            if nearest(cells[labels == k], np.array(rest))[1].max() <= args.reach + 0.25:
                sites = rest
                dropped = True
                break
        if not dropped:
            break
    labels, dist = nearest(cells, np.array(sites))
    served = [int((labels == k).sum()) for k in range(len(sites))]
    sets = [max(1, int(round(n / args.cells_per_set))) for n in served]
    order = sorted(range(len(sites)), key=lambda k: (-round(sites[k][1], 1), round(sites[k][0], 1)))
    with open(args.out, "w") as out:
        out.write("# %s: spare cell cluster sites (um), north to south\n" % os.path.basename(args.out))
        out.write("# Generated by scripts/spare_plan.py from %s (%d logic and flip-flop cells)\n"
                  % (args.source, len(cells)))
        out.write("# with --reach %.1f --halo %.1f --edge %.1f%s --cells-per-set %d: %d sites, %d mix sets;\n"
                  % (args.reach, args.halo, args.edge,
                     " --placement-halo %.1f" % args.placement_halo if args.placement_halo > 0 else "",
                     args.cells_per_set, len(sites), sum(sets)))
        out.write("# largest distance from a reference cell to its nearest site %.2f um\n" % dist.max())
        out.write("# site  x_um  y_um  sets  reference_cells_served\n")
        for number, k in enumerate(order):
            out.write("%02d %.3f %.3f %d %d\n" % (number, sites[k][0], sites[k][1], sets[k], served[k]))
    print("spare_plan: %d sites, %d mix sets, reach %.2f um over %d cells -> %s"
          % (len(sites), sum(sets), dist.max(), len(cells), args.out))


if __name__ == "__main__":
    main()
