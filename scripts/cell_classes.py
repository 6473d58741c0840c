#!/usr/bin/env python3
# ======================================================================
# cell_classes.py
# Placed instances of a DEF counted by class
# ======================================================================

import re
import sys

# First match wins: (class, instance name pattern, master pattern)
RULES = [
    ("fill and decap",      r"",                                   r"^(FILLER|DECAP)"),
    ("taps and end caps",   r"",                                   r"^TAPCELL"),
    ("antenna diodes",      r"",                                   r"^ANTENNA"),
    ("ties",                r"",                                   r"^TIE"),
    ("macros",              r"",                                   r"^fake"),
    ("clock gates",         r"",                                   r"^ICG"),
    ("clock buffers",       r"^(clkbuf_|clock_trunk_|clock_free_|clock_delay_)", r""),
    ("hold buffers",        r"^hold",                              r""),
    ("scan enable buffers", r"^scan_en_buffer",                    r""),
    ("repair buffers",      r"^(input|output|rebuffer|split|wire|max_|load_slew|fanout)", r"^(BUF|INV|HB)"),
    ("flip-flops",          r"",                                   r"^(SDF|DFF|DHL|DLL)"),
    ("logic",               r"",                                   r""),
]


def components(path):
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    yield match.group(1), match.group(2)


def classify(name, master):
    for label, name_pattern, master_pattern in RULES:
        if name_pattern and not re.search(name_pattern, name):
            continue
        if master_pattern and not re.search(master_pattern, master):
            continue
        return label
    raise ValueError(f"no class for {name} ({master})")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_classes.py DEF")
    counts = {label: 0 for label, _, _ in RULES}
    for name, master in components(sys.argv[1]):
        counts[classify(name, master)] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"FAIL no components read from {sys.argv[1]}")
    placed = total - counts["fill and decap"]
    print(f"{'class':24s} {'instances':>9s}")
    for label, _, _ in RULES:
        print(f"{label:24s} {counts[label]:9d}")
    print(f"{'placed, without fill':24s} {placed:9d}")
    print(f"{'all instances':24s} {total:9d}")


if __name__ == "__main__":
    main()
