#!/usr/bin/env python3
# ======================================================================
# pin_list.py
# Pin shapes of a DEF, listed or compared
# ======================================================================

import re
import sys


def pin_shapes(path):
    # Each shape in die coordinates: name, layer, x0, y0, x1, y1 (DEF units)
    shapes = []
    inside = False
    name = None
    boxes = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("PINS"):
                inside = True
                continue
            if line.startswith("END PINS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name, boxes = match.group(1), []
            for layer, x0, y0, x1, y1 in re.findall(
                    r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                boxes.append((layer, int(x0), int(y0), int(x1), int(y1)))
            place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if place:
                x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
                if orient != "N":
                    sys.exit(f"FAIL pin {name}: orientation {orient} is not read")
                for layer, x0, y0, x1, y1 in boxes:
                    shapes.append((name, layer, x + x0, y + y0, x + x1, y + y1))
    if not shapes:
        sys.exit(f"FAIL no pin shape read from {path}")
    return sorted(shapes)


def main():
    if len(sys.argv) == 2:
        for shape in pin_shapes(sys.argv[1]):
            print(" ".join(str(field) for field in shape))
        return
    if len(sys.argv) != 4 or sys.argv[2] != "--compare":
        sys.exit("usage: pin_list.py DEF [--compare LIST]")

    found = set(pin_shapes(sys.argv[1]))
    released = set()
    with open(sys.argv[3]) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            released.add((fields[0], fields[1], *map(int, fields[2:6])))
    if not released:
        sys.exit(f"FAIL no pin shape read from {sys.argv[3]}")

    moved = sorted({shape[0] for shape in found ^ released})
    if moved:
        print(f"FAIL pins: {len(moved)} of {len({shape[0] for shape in released})} pins differ "
              f"from the released list, first {', '.join(moved[:5])}")
        sys.exit(1)
    print(f"PASS pins: {len(found)} pin shapes of {len({shape[0] for shape in found})} pins "
          "as released")


if __name__ == "__main__":
    main()
