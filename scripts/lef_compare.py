#!/usr/bin/env python3
# ======================================================================
# lef_compare.py
# Hand-off abstracts of two releases compared
# ======================================================================

import re
import sys


def read_macro(path):
    # Header statements, pins (direction, use, shapes, other statements)
    # and obstruction shapes of the one macro in a LEF
    header = {}
    pins = {}
    obstructions = set()
    pin = None
    section = None
    layer = None
    macros = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macros += 1
                section = "header"
            elif section is None:
                continue
            elif keyword == "PIN" and section == "header":
                pin = {"shapes": set(), "other": set()}
                pins[words[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = [float(value) for value in words[1:5]]
                shape = (layer, *values)
                if section == "obs":
                    obstructions.add(shape)
                elif section == "pin":
                    pin["shapes"].add(shape)
                else:
                    sys.exit(f"FAIL {path}:{number}: RECT outside a pin or OBS")
            elif keyword == "END":
                if section == "pin" and len(words) > 1 and words[1] in pins:
                    section = "header"
                elif section == "obs" and len(words) == 1:
                    section = "header"
                elif section == "header" and len(words) > 1:
                    section = None
            elif keyword in ("PORT", "POLYGON", "VIA"):
                if keyword != "PORT":
                    sys.exit(f"FAIL {path}:{number}: {keyword} is not read")
            elif section == "pin":
                statement = " ".join(words).rstrip(" ;")
                if keyword in ("DIRECTION", "USE"):
                    pin[keyword] = statement
                else:
                    pin["other"].add(statement)
            elif section == "header":
                header[keyword] = " ".join(words).rstrip(" ;")
            else:
                sys.exit(f"FAIL {path}:{number}: unread line: {line.strip()}")
    if macros != 1 or not pins:
        sys.exit(f"FAIL {path}: {macros} macros and {len(pins)} pins read")
    return header, pins, obstructions


def inside(shape, cover):
    return (cover[1] <= shape[1] and cover[2] <= shape[2]
            and shape[3] <= cover[3] and shape[4] <= cover[4])


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_compare.py REFERENCE.lef NEW.lef")
    old_header, old_pins, old_obs = read_macro(sys.argv[1])
    new_header, new_pins, new_obs = read_macro(sys.argv[2])
    faults = []

    # Header
    for key in sorted(set(old_header) | set(new_header)):
        if old_header.get(key) != new_header.get(key):
            faults.append(f"header {key}: {old_header.get(key)} -> {new_header.get(key)}")

    # Pins
    for name in sorted(set(old_pins) ^ set(new_pins)):
        faults.append(f"pin {name} only in {'reference' if name in old_pins else 'new'}")
    other_changes = {}
    for name in sorted(set(old_pins) & set(new_pins)):
        old, new = old_pins[name], new_pins[name]
        for key in ("DIRECTION", "USE", "shapes"):
            if old.get(key) != new.get(key):
                faults.append(f"pin {name}: {key.lower()} not equal")
        for statement in old["other"] ^ new["other"]:
            kind = statement.split()[0]
            other_changes.setdefault(kind, set()).add(name)

    # Obstructions. The new abstract may block more than the reference,
    # but it must not open any area that the reference blocked: each
    # reference shape must lie inside one new shape of its layer.
    layers = sorted({shape[0] for shape in old_obs | new_obs})
    for layer in layers:
        old_layer = {shape for shape in old_obs if shape[0] == layer}
        new_layer = {shape for shape in new_obs if shape[0] == layer}
        if old_layer == new_layer:
            continue
        opened = [shape for shape in old_layer
                  if not any(inside(shape, cover) for cover in new_layer)]
        if opened:
            faults.append(f"obstructions {layer}: {len(opened)} of {len(old_layer)} reference shapes "
                          f"not inside the new ones, first {opened[0][1:]}")
        else:
            print(f"DIFF obstructions {layer}: {len(old_layer)} reference shapes inside "
                  f"the {len(new_layer)} new ones")

    shapes = sum(len(pin["shapes"]) for pin in new_pins.values())
    print(f"pins {len(new_pins)} with {shapes} shapes, obstructions {len(new_obs)}")
    for kind, names in sorted(other_changes.items()):
        print(f"DIFF {kind} on {len(names)} pins, such as {', '.join(sorted(names)[:4])}")
    if faults:
        for fault in faults[:20]:
            print(f"FAIL {fault}")
        sys.exit(f"FAIL lef: {len(faults)} differences in header, pins or obstructions")
    print("PASS lef: header and pins equal, no area open that the reference obstructs")


if __name__ == "__main__":
    main()
