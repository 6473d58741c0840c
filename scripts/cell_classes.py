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
    ("spare cells",         r"^spare_",                            r""),
    ("taps and end caps",   r"",                                   r"^TAPCELL"),
    ("antenna diodes",      r"",                                   r"^ANTENNA"),
    ("ties",                r"",                                   r"^TIE"),
    ("macros",              r"",                                   r"^fake"),
    ("clock gates",         r"",                                   r"^ICG"),
    ("clock buffers",       r"^(clkbuf_|clock_trunk_|clock_free_|clock_delay_)", r""),
    ("hold buffers",        r"^hold",                              r""),
    ("scan enable buffers", r"^scan_en_buffer",                    r""),
    ("repair buffers",      r"^(input|output|rebuffer|split|wire|max_|load_slew|fanout)", r"^(BUF|INV|HB|CKINV)"),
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


def net_pins(path):
    # Connections only: a net's routing starts at its first "+" option
    inside = False
    name = None
    pins = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                return
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)(.*)", line)
            if match:
                name, rest, pins, connecting = match.group(1), match.group(2), [], True
            else:
                rest = line
            if name is None:
                continue
            if connecting:
                text = rest.split("+")[0]
                pins += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
                if "+" in rest or ";" in rest:
                    connecting = False
            if line.rstrip().endswith(";"):
                yield name, pins
                name = None


def tie_loads(path, masters):
    # Each tie cell by the pins that it drives
    classes = {}
    for _, pins in net_pins(path):
        # Spare cell clusters' own ties are counted with the spare cells
        ties = [inst for inst, _ in pins
                if masters.get(inst, "").startswith("TIE") and not inst.startswith("spare_")]
        if not ties:
            continue
        kinds = set()
        for inst, pin in pins:
            master = masters.get(inst, "")
            if inst in ties:
                continue
            if inst == "PIN":
                kinds.add("output ports")
            elif master.startswith("fake"):
                bus = re.sub(r"\\?\[.*", "", pin)
                kinds.add(f"macro pins {bus}")
            elif master.startswith(("SDF", "DFF")):
                kinds.add(f"flip-flop pins {pin}")
            elif master.startswith("ICG"):
                kinds.add(f"clock gate pins {pin}")
            else:
                kinds.add("logic inputs")
        label = " and ".join(sorted(kinds)) or "nothing"
        for inst in ties:
            key = (masters[inst].split("_")[0], label)
            classes[key] = classes.get(key, 0) + 1
    return classes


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
    masters = dict(components(sys.argv[1]))
    for name, master in masters.items():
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

    ties = tie_loads(sys.argv[1], masters)
    if sum(ties.values()) != counts["ties"]:
        sys.exit(f"FAIL {sum(ties.values())} tie cells traced of {counts['ties']}")
    print()
    print(f"{'tie cell':10s} {'drives':40s} {'instances':>9s}")
    for (master, label), count in sorted(ties.items(), key=lambda item: -item[1]):
        print(f"{master:10s} {label:40s} {count:9d}")


if __name__ == "__main__":
    main()
