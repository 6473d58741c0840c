#!/usr/bin/env python3
# ======================================================================
# pin_plan.py
# Pin list of the north-south derivative
# ======================================================================

"""Pin list of dptx_south from the base block's released list.

The base block's west-edge pins go to the north edge and its east-edge
pins to the south edge, in the group order of specification section 7.4,
on free M5 tracks. Supply shapes are taken from a DEF of the derivative
(its floorplan) when one is given.

    pin_plan.py --base doc/pins.txt [--supply-def FLOORPLAN.def] --out doc/pins_south.txt
"""

import argparse
import re
import sys

from pin_list import pin_shapes

# Outline and core of specification section 7.2, DEF units
DBU = 1000
DIE = (0, 0, 152550, 103140)
CORE = (2160, 2160, 150390, 100980)

# M5 tracks and pin shape
TRACK_OFFSET = 12
TRACK_PITCH = 48
PIN_WIDTH = 24
PIN_DEPTH = 84

# M5 straps of the core grid (flow/pdn.tcl): two per period from the core
# edge; a pin track keeps one free track from each
STRAP_PERIOD = 2160
STRAP_STARTS = (300, 1380)
STRAP_WIDTH = 216
STRAP_CLEARANCE = 60

# Pins of a group stand this many tracks apart, groups at least GROUP_GAP
PIN_STEP = 2
GROUP_GAP = 1000
EDGE_CLEARANCE = 500

NORTH_GROUPS = [
    ("stream0", r"stream0_"),
    ("stream1", r"stream1_"),
    ("register port", r"csr_|reg_clk$|reg_rst_n$"),
    ("clocks and resets", r"disp_clk$|disp_rst_n$|ls_rst_n$"),
    ("scan", r"scan_"),
    ("packets", r"packet_"),
    ("stream2", r"stream2_"),
    ("stream3", r"stream3_"),
]


def read_base(path):
    # Signal pins of the released base list by edge, in the list's order
    # along each edge, north first
    edges = {"west": [], "east": []}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            name, layer, x0, y0, x1, y1 = line.split()
            if name in ("VDD", "VSS"):
                continue
            x0, y0, x1, y1 = map(int, (x0, y0, x1, y1))
            if x0 == 0:
                edges["west"].append((-(y0 + y1), name))
            elif x1 == 103140:
                edges["east"].append((-(y0 + y1), name))
            else:
                sys.exit(f"FAIL base pin {name} is on neither the west nor the east edge")
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def bus_order(names):
    # Bus bits in ascending index after the scalar ports of the group
    def key(name):
        match = re.match(r"(.*)\[(\d+)\]$", name)
        return (match.group(1), int(match.group(2))) if match else (name, -1)
    return sorted(names, key=key)


def free(centre):
    offset = (centre - CORE[0]) % STRAP_PERIOD
    for start in STRAP_STARTS:
        for shift in (-STRAP_PERIOD, 0, STRAP_PERIOD):
            low = start + shift - STRAP_CLEARANCE - PIN_WIDTH // 2
            high = start + shift + STRAP_WIDTH + STRAP_CLEARANCE + PIN_WIDTH // 2
            if low < offset < high:
                return False
    return True


def tracks_from(x, count, step=PIN_STEP):
    # count free track centres from x eastward, step tracks apart
    track = -(-(x - TRACK_OFFSET) // TRACK_PITCH)
    found = []
    while len(found) < count:
        centre = TRACK_OFFSET + track * TRACK_PITCH
        if free(centre) and (not found or centre - found[-1] >= step * TRACK_PITCH):
            found.append(centre)
        track += 1
    return found


def span(count):
    places = tracks_from(CORE[0], count)
    return places[-1] - places[0]


def place_north(pins):
    groups = []
    for label, pattern in NORTH_GROUPS:
        members = [name for name in pins if re.match(pattern, name)]
        if not members:
            sys.exit(f"FAIL no pin for the north group {label}")
        groups.append((label, bus_order(members)))
    placed = sum(len(members) for _, members in groups)
    if placed != len(pins):
        left = sorted(set(pins) - {name for _, members in groups for name in members})
        sys.exit(f"FAIL {len(pins) - placed} north pins in no group: {left[:5]}")

    # Streams 0 and 1 from the west end, streams 2 and 3 to the east end,
    # the packet group just west of stream 2 and the rest centred between
    places = {}
    x = CORE[0] + EDGE_CLEARANCE
    for label, members in groups[:2]:
        centres = tracks_from(x, len(members))
        places.update(zip(members, centres))
        x = centres[-1] + GROUP_GAP
    west_end = x

    east = [groups[7], groups[6], groups[5]]
    x = CORE[2] - EDGE_CLEARANCE
    for label, members in east:
        start = x - span(len(members)) - 3 * STRAP_PERIOD
        while True:
            centres = tracks_from(start, len(members))
            if centres[-1] <= x:
                break
            start -= TRACK_PITCH
        while True:
            trial = tracks_from(start + TRACK_PITCH, len(members))
            if trial[-1] > x:
                break
            start += TRACK_PITCH
            centres = trial
        places.update(zip(members, centres))
        x = centres[0] - GROUP_GAP
    east_end = x

    middle = groups[2:5]
    need = sum(span(len(members)) for _, members in middle) + GROUP_GAP * (len(middle) - 1)
    x = west_end + (east_end - west_end - need) // 2
    if x < west_end:
        sys.exit("FAIL the north edge has no room for the middle groups")
    for label, members in middle:
        centres = tracks_from(x, len(members))
        places.update(zip(members, centres))
        x = centres[-1] + GROUP_GAP
    if x - GROUP_GAP > east_end:
        sys.exit("FAIL the middle groups overlap the packet group")
    return places


def place_south(pins):
    places = {}
    quarter = (CORE[2] - CORE[0]) / 4
    for lane in range(4):
        members = bus_order([name for name in pins if name.startswith(f"phy{lane}_word")])
        members.append(f"phy_lane_active[{lane}]")
        if len(members) != 21 or members[-1] not in pins:
            sys.exit(f"FAIL lane {lane} has {len(members)} pins, 21 expected")
        middle = CORE[0] + (lane + 0.5) * quarter
        start = int(middle - span(len(members)) / 2)
        places.update(zip(members, tracks_from(start, len(members))))
    if "ls_clk" not in pins:
        sys.exit("FAIL no ls_clk among the east-edge pins")
    places["ls_clk"] = tracks_from(int((CORE[0] + CORE[2]) / 2) - TRACK_PITCH // 2, 1, 1)[0]
    if len(places) != len(pins):
        left = sorted(set(pins) - set(places))
        sys.exit(f"FAIL {len(pins) - len(places)} south pins unplaced: {left[:5]}")
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", required=True, help="the base block's released pin list")
    parser.add_argument("--supply-def", help="a DEF of the derivative whose supply pin shapes are listed")
    parser.add_argument("--source", default="", help="the run that made the supply DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = read_base(args.base)
    shapes = []
    for name, centre in place_north(base["west"]).items():
        shapes.append((name, "M5", centre - PIN_WIDTH // 2, DIE[3] - PIN_DEPTH, centre + PIN_WIDTH // 2, DIE[3]))
    for name, centre in place_south(base["east"]).items():
        shapes.append((name, "M5", centre - PIN_WIDTH // 2, DIE[1], centre + PIN_WIDTH // 2, DIE[1] + PIN_DEPTH))
    centres = sorted((shape[2], shape[3]) for shape in shapes)
    for (x_a, y_a), (x_b, y_b) in zip(centres, centres[1:]):
        if y_a == y_b and x_b - x_a < PIN_STEP * TRACK_PITCH:
            sys.exit(f"FAIL pins at {x_a} and {x_b} are closer than {PIN_STEP} tracks")
    if args.supply_def:
        supply = [shape for shape in pin_shapes(args.supply_def) if shape[0] in ("VDD", "VSS")]
        if not supply:
            sys.exit(f"FAIL no supply pin shape in {args.supply_def}")
        shapes.extend(supply)

    with open(args.out, "w") as stream:
        stream.write("# Pin shapes of dptx_south: name, layer, x0 y0 x1 y1 in DEF units (1000 a um)\n")
        stream.write("# Written by scripts/pin_plan.py from doc/pins.txt (specification section 7.4)")
        if args.supply_def:
            stream.write(f";\n# supply shapes from the floorplan of {args.source or args.supply_def}")
        stream.write("\n")
        for shape in sorted(shapes):
            stream.write(" ".join(str(field) for field in shape) + "\n")
    print(f"{len(shapes)} pin shapes written to {args.out}")


if __name__ == "__main__":
    main()
