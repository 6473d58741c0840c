#!/usr/bin/env python3
# ======================================================================
# spare_reach.py
# Reach of the spare cell clusters over each unit of a placed layout
# ======================================================================
"""spare_reach.py --def LAYOUT.def --lef A.lef ... [--aim 15]

For every placed standard cell that is neither a spare nor physical
(fill, decap, tap), the distance from its centre to the centre of the
nearest spare cell, and the distance within which one whole set of the
mix lies (each kind once, two inverters). Cells go
to units by name: registers by their instance path, logic to the unit of
the first named register that its output reaches (through up to eight
cells), else of the first that feeds it, else "other". For each unit the
table gives its cells, both largest distances and, for the cell
farthest from a whole set, the spare cells by kind within --aim. The run fails
if a cell lies farther than --aim from every spare, or if there are no
spare cells.
"""

import argparse
import collections
import math
import re
import sys

import numpy as np

import cell_classes

UNITS = [
    ("stream readers", r"^u_stream_reader[0-3]\."),
    ("packet reader", r"^u_packet_reader\."),
    ("slot allocator", r"^u_slot_allocator\."),
    ("crossbar stages", r"^u_byte_crossbar\."),
    ("RS encoders", r"^u_rs_encoder_[ab]\."),
    ("lanes", r"^u_lane_(scrambler|framer|gearbox)[0-3]\."),
    ("FIFO control", r"^(u_stream_fifo[0-3]|u_packet_fifo)\."),
    ("register port", r"^u_csr_\w+\."),
    ("advance control", r"^u_advance_control\."),
    ("resets and gates", r"^(u_reset_sync\w*|u_gate_\w+)\."),
]
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|fake)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_places(path):
    units = 1000.0
    places = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.search(r"^\s*-\s+(\S+)\s+(\S+).*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    places[found.group(1)] = (found.group(2), int(found.group(3)) / units, int(found.group(4)) / units)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--aim", type=float, default=15.0)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    places = read_places(args.def_file)
    centre = {}
    for name, (master, x, y) in places.items():
        if master not in sizes:
            sys.exit(f"FAIL reach: no LEF size for {master}")
        w, h = sizes[master]
        centre[name] = (x + w / 2, y + h / 2)

    spares = [(name, re.sub(r"^spare_s\d+_([a-z0-9]+)(_\d+)?$", r"\1", name)) for name in places
              if name.startswith("spare_")]
    if not spares:
        sys.exit("FAIL reach: no spare cells in the layout")

    # Units: registers by name, logic through the nets
    drives = collections.defaultdict(list)
    feeds = collections.defaultdict(list)
    for _, pins in cell_classes.net_pins(args.def_file):
        outs = [inst for inst, pin in pins if inst != "PIN" and pin in OUTPUT_PINS]
        ins = [inst for inst, pin in pins if inst != "PIN" and pin not in OUTPUT_PINS]
        for source in outs:
            drives[source].extend(ins)
            for sink in ins:
                feeds[sink].append(source)
    cells = [name for name, (master, _, _) in places.items()
             if not PHYSICAL.match(master) and not name.startswith("spare_")]

    def named_unit(name):
        plain = name.replace("\\", "")
        for unit, pattern in UNITS:
            if re.search(pattern, plain):
                return unit
        return None

    unit_of = {}
    for name in cells:
        unit = named_unit(name)
        if unit:
            unit_of[name] = unit
    for name in cells:
        if name in unit_of:
            continue
        found = None
        for graph in (drives, feeds):
            seen, frontier = {name}, [name]
            for _ in range(8):
                following = []
                for cell in frontier:
                    for other in graph.get(cell, []):
                        if other in seen:
                            continue
                        seen.add(other)
                        unit = named_unit(other)
                        if unit and places.get(other, ("",))[0].startswith(("SDF", "DFF")):
                            found = unit
                            break
                        following.append(other)
                    if found:
                        break
                if found:
                    break
                frontier = following
            if found:
                break
        unit_of[name] = found or "other"

    # Distances by numpy: each cell to every spare
    kinds = sorted({kind for _, kind in spares if kind != "tielo"})
    sx = np.array([centre[name][0] for name, _ in spares])
    sy = np.array([centre[name][1] for name, _ in spares])
    skind = np.array([kind for _, kind in spares])
    need = {kind: 2 if kind == "inv" else 1 for kind in kinds}
    table = collections.defaultdict(lambda: {"cells": 0, "reach": -1.0, "full": -1.0, "at": None, "mix": None})
    for name in cells:
        x, y = centre[name]
        distance = np.hypot(sx - x, sy - y)
        reach = distance.min()
        # Distance within which one whole set of the mix lies
        full = max(np.sort(distance[skind == kind])[need[kind] - 1] for kind in kinds)
        entry = table[unit_of[name]]
        entry["cells"] += 1
        entry["reach"] = max(entry["reach"], reach)
        if full > entry["full"]:
            within = collections.Counter(skind[distance <= args.aim])
            entry["full"], entry["at"], entry["mix"] = full, name, within

    print(f"Spare cells: {len(spares)}, {np.sum(skind == 'tielo')} of them ties; aim {args.aim:.0f} um")
    print(f"{'unit':18s} {'cells':>6s} {'nearest':>8s} {'full_set':>8s}  "
          f"spares within {args.aim:.0f} um of the cell farthest from a full set")
    worst = 0.0
    for unit in [u for u, _ in UNITS] + ["other"]:
        if unit not in table:
            continue
        entry = table[unit]
        mix = " ".join(f"{kind} {entry['mix'][kind]}" for kind in kinds)
        print(f"{unit:18s} {entry['cells']:6d} {entry['reach']:8.2f} {entry['full']:8.2f}  {mix}")
        worst = max(worst, entry["reach"])
    print("nearest: largest distance (um) from a cell of the unit to the nearest spare cell;")
    print("full_set: largest distance within which one whole set of the mix (two inverters) lies")
    verdict = "PASS" if worst <= args.aim else "FAIL"
    print(f"{verdict} reach: largest distance {worst:.2f} um from a cell to the nearest spare (aim {args.aim:.0f} um)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
