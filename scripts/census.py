#!/usr/bin/env python3
# ======================================================================
# census.py
# Cells of a finished layout by class and cause
# ======================================================================

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_classes  # noqa: E402

# Stage databases in flow order, each with the log of the step that
# wrote it
STAGES = [
    ("1_synth",               "1_synth",               "synthesis"),
    ("2_1_floorplan",         "2_1_floorplan",         "floorplan"),
    ("2_3_floorplan_tapcell", "2_3_floorplan_tapcell", "taps"),
    ("3_3_place_gp",          "3_3_place_gp",          "global placement"),
    ("3_4_place_resized",     "3_4_place_resized",     "resizing"),
    ("4_1_cts",               "4_1_cts",               "clock tree"),
    ("5_1_grt",               "5_1_grt",               "global routing"),
    ("5_2_route_pre_eco",     "5_2_route",             "detailed routing"),
    ("5_2_route",             "5_4_eco",               "routed hold repair"),
    ("6_final",               "6_report",              "final"),
]

BUFFER_MASTER = r"^(BUF|HB|INV|CKINV)"
FLOP_MASTER = r"^(SDF|DFF|DHL|DLL)"
STOP_MASTER = r"^(SDF|DFF|DHL|DLL|ICG|fake|TIE)"

# Repeater names of repair_design by the limit that placed them
DESIGN_CAUSES = [
    (r"^load_slew\d", "slew"),
    (r"^max_cap\d",   "capacitance"),
    (r"^fanout\d",    "fanout"),
    (r"^(wire|max_length)\d", "long wire"),
]

HOLD_CLASSES = ["scan-in (SI)", "functional data (D)", "macro pins", "reset", "clock gate enable",
                "output ports", "mixed"]



def fail(message):
    sys.exit(f"FAIL {message}")


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"area": 0.0, "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_stages(folder):
    first = {}
    present = []
    for stem, log, label in STAGES:
        path = os.path.join(folder, f"{stem}.insts")
        if not os.path.exists(path):
            fail(f"no instance list of stage {stem} at {path}")
        present.append((stem, log, label))
        with open(path) as stream:
            for line in stream:
                first.setdefault(line.split()[0], stem)
    return first


def read_logs(folder, patterns):
    counts = {}
    for stem, log, _ in STAGES:
        path = os.path.join(folder, f"{log}.log")
        if not os.path.exists(path):
            fail(f"no log of stage {stem} at {path}")
        text = open(path, errors="replace").read()
        found = {}
        for key, pattern in patterns.items():
            values = re.findall(pattern, text)
            if values:
                found[key] = sum(int(value) for value in values) if re.compile(pattern).groups else len(values)
        counts[stem] = found
    return counts


def read_power(path, column):
    table = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if column not in header:
            fail(f"no column {column} in {path}")
        index = header.index(column)
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            table[fields[0]] = float(fields[index])
    if not table:
        fail(f"empty power table {path}")
    return table


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

class Netlist:
    def __init__(self, def_path, lefs):
        self.masters = dict(cell_classes.components(def_path))
        self.lefs = lefs
        self.nets = {}
        self.pin_net = {}
        for name, pins in cell_classes.net_pins(def_path):
            self.nets[name] = pins
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = name
        unknown = sorted({master for master in self.masters.values() if master not in lefs})
        if unknown:
            fail(f"masters without LEF: {' '.join(unknown[:5])}")

    def direction(self, inst, pin):
        if inst == "PIN":
            return "PORT"
        return self.lefs[self.masters[inst]]["pins"].get(pin, "INPUT")

    def driver(self, net):
        pins = self.nets.get(net, [])
        for inst, pin in pins:
            if inst != "PIN" and self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        for inst, pin in pins:
            if inst == "PIN":
                return inst, pin
        return None

    def outputs(self, inst):
        master = self.lefs[self.masters[inst]]
        return [pin for pin, way in master["pins"].items() if way == "OUTPUT"]

    def source(self, inst, pin="A"):
        # Back through buffers and inverters to the driving cell or port
        seen = set()
        while True:
            net = self.pin_net.get((inst, pin))
            found = self.driver(net) if net else None
            if found is None:
                return None
            inst, pin = found
            if inst == "PIN" or not re.match(BUFFER_MASTER, self.masters[inst]) or inst in seen:
                return found
            seen.add(inst)
            inputs = [name for name, way in self.lefs[self.masters[inst]]["pins"].items() if way == "INPUT"]
            pin = inputs[0]

    def cone(self, inst, pin="Y"):
        # Timing endpoints reached forward through combinational cells
        ends = set()
        nets = [self.pin_net.get((inst, pin))]
        seen_nets = set()
        while nets:
            net = nets.pop()
            if net is None or net in seen_nets:
                continue
            seen_nets.add(net)
            for load, load_pin in self.nets[net]:
                if load == "PIN":
                    ends.add(("PIN", load_pin))
                    continue
                if self.direction(load, load_pin) == "OUTPUT":
                    continue
                if re.match(STOP_MASTER, self.masters[load]):
                    ends.add((load, load_pin))
                    continue
                nets += [self.pin_net.get((load, out)) for out in self.outputs(load)]
        return ends

    def reset_synchronizers(self, ports):
        # Flops whose D comes from a reset port, and the flops that these feed
        flops = [inst for inst, master in self.masters.items() if re.match(FLOP_MASTER, master)]
        first = {inst for inst in flops if (self.source(inst, "D") or ("", ""))[0] == "PIN"
                 and self.source(inst, "D")[1] in ports}
        second = {inst for inst in flops if (self.source(inst, "D") or ("", ""))[0] in first}
        return first, second


def endpoint_class(netlist, synchronizers, inst, pin):
    if inst == "PIN":
        return "output ports"
    master = netlist.masters[inst]
    if master.startswith("fake"):
        return "macro pins"
    if master.startswith("ICG"):
        return "clock gate enable"
    if pin == "SI":
        return "scan-in (SI)"
    if pin == "D":
        return "reset" if inst in synchronizers else "functional data (D)"
    return f"other ({pin})"


def hold_class(netlist, synchronizers, reset_sources, inst):
    source = netlist.source(inst)
    if source and (source[0] in reset_sources or (source[0] == "PIN" and source[1] in reset_sources)):
        return "reset"
    classes = {endpoint_class(netlist, synchronizers, *end) for end in netlist.cone(inst)}
    if not classes:
        fail(f"hold buffer {inst} reaches no timing endpoint")
    return classes.pop() if len(classes) == 1 else "mixed"


# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

def tie_label(netlist, inst):
    net = netlist.pin_net.get((inst, "H")) or netlist.pin_net.get((inst, "L"))
    kinds = set()
    for load, pin in netlist.nets.get(net, []):
        if load == inst:
            continue
        master = netlist.masters.get(load, "")
        if load == "PIN":
            kinds.add("output ports")
        elif master.startswith("fake"):
            kinds.add("macro pins " + re.sub(r"\\?\[.*", "", pin))
        elif master.startswith(("SDF", "DFF")):
            kinds.add(f"flip-flop pins {pin}")
        elif master.startswith("ICG"):
            kinds.add(f"clock gate pins {pin}")
        else:
            kinds.add("logic inputs")
    return " and ".join(sorted(kinds)) or "nothing"


def setup_or_unknown(stage, logs):
    # A buffer's cause follows from the commands that inserted buffers in its stage
    counts = logs[stage]
    if "setup" in counts and "design" not in counts and "placement" not in counts:
        return "setup", f"repair_timing at {stage}: {counts['setup']} inserted"
    if "placement" in counts and "setup" not in counts:
        return ("repair_design, cause not recorded",
                f"timing-driven global placement at {stage}: the log gives only the area delta")
    return "repair_design, cause not recorded", f"{stage}: more than one command inserted buffers"


def design_cause(name, stage, logs):
    counts = logs[stage]
    for pattern, cause in DESIGN_CAUSES:
        if re.match(pattern, name):
            found = counts.get(cause, 0)
            note = f"repair_design at {stage}: {counts.get('design', 0)} inserted, {found} {cause} violations"
            if "near limit" in counts:
                note += f", {counts['near limit']} nets near limits"
            return cause, note
    return "repair_design, cause not recorded", f"{stage}: repeater name gives no limit"


def netlist_untouched(netlist, name):
    # A spare cell is unused while every net on its pins is its cluster's
    # tie net (spare_sNN_low); a metal-only change connects it elsewhere
    if not hasattr(netlist, "inst_nets"):
        netlist.inst_nets = collections.defaultdict(set)
        for (inst, pin), net in netlist.pin_net.items():
            netlist.inst_nets[inst].add(net)
    return all(net.startswith("spare_") for net in netlist.inst_nets.get(name, ()))


def classify(netlist, name, master, first, logs, synchronizers, reset_sources):
    # (group, row, cell_classes class, note)
    stage = first.get(name, "?")
    if re.match(r"^(FILLER|DECAP)", master):
        return "excluded", "fill and decap", "fill and decap", ""
    if name.startswith("spare_"):
        kind = re.sub(r"_ASAP7_75t_\w+$", "", master)
        used = "" if netlist_untouched(netlist, name) else ", used"
        return "spare", f"{kind}{used}", "spare cells", ""
    if master.startswith("TAPCELL"):
        row = "end caps" if name.startswith("PHY_EDGE_ROW") else "taps"
        return "physical", row, "taps and end caps", ""
    if master.startswith("ANTENNA"):
        return "physical", "antenna diodes", "antenna diodes", ""
    if master.startswith("TIE"):
        return "ties", f"{master.split('_')[0]} driving {tie_label(netlist, name)}", "ties", ""
    if master.startswith("fake"):
        return "macros", "register file macros", "macros", ""
    if master.startswith("ICG"):
        if re.match(r"^u_gate_\w+\.", name):
            return "clock", "regional clock gates", "clock gates", "placed by the trunk script"
        if re.match(r"^u_(stream|packet)_fifo\d*\.u_(read|write)_gate\.", name):
            return "clock", "macro clock gates", "clock gates", "at the macros' clock pins"
        if re.match(r"^(clockgate\$|clock_gate_clone_)", name):
            return "clock", "inferred clock gates", "clock gates", "synthesis, clones from the trunk script"
        return None
    if re.match(BUFFER_MASTER, master):
        if name.startswith("clkbuf_"):
            return "clock", "clock tree buffers", "clock buffers", ""
        if re.match(r"^clock_(trunk|free)_buffer_", name):
            return "clock", "clock trunk buffers", "clock buffers", ""
        if name.startswith("clock_delay_"):
            return "clock", "clock balance delay buffers", "clock buffers", ""
        if re.match(r"^hold\d+$", name):
            row = hold_class(netlist, synchronizers, reset_sources, name)
            return "hold", row, "hold buffers", ""
        if re.match(r"^scan_en_buffer_", name):
            return "repair", "scan_en buffer tree", "scan enable buffers", ""
        if re.match(r"^(input|output)\d+$", name):
            return "repair", "port buffers (buffer_ports)", "repair buffers", ""
        if re.match(r"^scan_(in|out)_buffer_\d+$", name):
            return "repair", "scan port buffers (scan stitching)", "logic", ""
        if re.match(r"^rebuffer\d+$", name):
            cause, note = setup_or_unknown(stage, logs)
            return "repair", cause, "repair buffers", note
        if re.match(r"^(load_slew|max_cap|fanout|wire|max_length|split)\d+$", name):
            cause, note = design_cause(name, stage, logs)
            return "repair", cause, "repair buffers", note
    if re.match(FLOP_MASTER, master) and re.match(r"^u_\w", name):
        return "logic", "flip-flops", "flip-flops", ""
    if re.match(r"^remap\d+$", name):
        return "logic", "logic rebuilt by setup repair", "logic", f"{logs[stage].get('rebuilt', 0)} cones at {stage}"
    if re.match(r"^(_\d+_|u_\w.*)$", name) and not re.match(STOP_MASTER, master):
        return "logic", "logic", "logic", ""
    return None


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

GROUPS = ["logic", "clock", "hold", "repair", "ties", "spare", "physical", "macros"]
GROUP_TITLES = {
    "logic": "Logic and flip-flops", "clock": "Clock", "hold": "Hold buffers by endpoint class",
    "repair": "Repair buffers by cause", "ties": "Ties by load",
    "spare": "Spare cells by kind, ties included (specification 5.5)", "physical": "Taps and end caps",
    "macros": "Macros (no standard-cell area)",
}


def main():
    parser = argparse.ArgumentParser(description="Cells of a finished layout by class")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stages", required=True, help="folder of the stage instance lists")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--log-counts", required=True, help="log message patterns counted for each stage")
    parser.add_argument("--tt-power", required=True, help="per-instance power of the sign-off workload")
    parser.add_argument("--ss-leakage", required=True)
    parser.add_argument("--reset-ports", nargs="+", required=True)
    parser.add_argument("--classes", help="per-instance class table to write")
    args = parser.parse_args()

    lefs = read_lefs(args.lef)
    netlist = Netlist(args.def_file, lefs)
    if not netlist.masters:
        fail(f"no components read from {args.def_file}")
    first = read_stages(args.stages)
    with open(args.log_counts) as stream:
        patterns = json.load(stream)
    logs = read_logs(args.logs, patterns)
    tt = read_power(args.tt_power, "total_w")
    tt_leakage = read_power(args.tt_power, "leakage_w")
    ss_leakage = read_power(args.ss_leakage, "leakage_w")

    # Reset synchronizers, traced from the reset ports
    first_stage, second_stage = netlist.reset_synchronizers(set(args.reset_ports))
    if not first_stage or len(second_stage) != len(first_stage):
        fail(f"reset synchronizers not traced: {len(first_stage)} first and {len(second_stage)} second flops")
    synchronizers = first_stage | second_stage
    reset_sources = second_stage | set(args.reset_ports)

    rows = collections.OrderedDict()
    unmatched = []
    reconcile = collections.Counter()
    per_instance = []
    for name, master in netlist.masters.items():
        found = classify(netlist, name, master, first, logs, synchronizers, reset_sources)
        if found is None:
            unmatched.append(f"{name} ({master})")
            continue
        group, row, coarse, note = found
        reconcile[coarse] += 1
        key = (group, row)
        entry = rows.setdefault(key, {"count": 0, "area": 0.0, "tt_leak": 0.0, "ss_leak": 0.0,
                                      "tt_total": 0.0, "stages": collections.Counter(), "notes": set()})
        plain = name.replace("\\", "")
        powered = group not in ("excluded", "physical")
        if powered and (plain not in tt or plain not in ss_leakage):
            fail(f"no power of {name} ({master}) in the TT table or the SS leakage table")
        entry["count"] += 1
        entry["area"] += 0.0 if group == "macros" else lefs[master]["area"]
        entry["tt_leak"] += tt_leakage.get(plain, 0.0) * 1e6
        entry["ss_leak"] += ss_leakage.get(plain, 0.0) * 1e6
        entry["tt_total"] += tt.get(plain, 0.0) * 1e3
        entry["stages"][first.get(name, "not in the stage lists")] += 1
        if note:
            entry["notes"].add(note)
        per_instance.append((name, master, group, row, first.get(name, "-")))
    if unmatched:
        fail(f"{len(unmatched)} instances match no class: {', '.join(unmatched[:10])}")

    # Reconciliation with cell_classes.py on the same DEF
    expected = collections.Counter(cell_classes.classify(name, master) for name, master in netlist.masters.items())
    for label in set(expected) | set(reconcile):
        if expected[label] != reconcile[label]:
            fail(f"class {label}: census {reconcile[label]}, cell_classes.py {expected[label]}")
    ties = cell_classes.tie_loads(args.def_file, netlist.masters)
    census_ties = collections.Counter()
    for (group, row), entry in rows.items():
        if group == "ties":
            master, label = row.split(" driving ")
            census_ties[(master, label)] = entry["count"]
    if census_ties != collections.Counter(ties):
        fail(f"tie table differs from cell_classes.py: {dict(census_ties)} against {dict(ties)}")

    # Hold buffers per stage against the stage logs
    for stem, _, label in STAGES:
        placed = sum(1 for name, _, group, _, stage in per_instance if group == "hold" and stage == stem)
        logged = logs[stem].get("hold", 0)
        if placed > logged:
            fail(f"{placed} hold buffers first seen at {stem}, its log inserted {logged}")

    header = (f"{'class':44s} {'instances':>9s} {'area um2':>10s} {'leak TT uW':>10s} "
              f"{'leak SS uW':>10s} {'TT power mW':>11s}  first stage")
    print(f"Census of {args.def_file}")
    print(f"TT power and leakage from {args.tt_power}, SS leakage from {args.ss_leakage}")
    print(f"Reset synchronizers traced from {' '.join(args.reset_ports)}: "
          f"{', '.join(sorted(name.replace(chr(92), '') for name in synchronizers))}")
    totals = collections.Counter()
    for group in GROUPS:
        entries = [(row, entry) for (key_group, row), entry in rows.items() if key_group == group]
        if group == "hold":
            present = {row for row, _ in entries}
            entries += [(row, None) for row in HOLD_CLASSES if row not in present]
            order = {row: index for index, row in enumerate(HOLD_CLASSES)}
            entries.sort(key=lambda item: order.get(item[0], len(order)))
        elif group == "repair":
            present = {row for row, _ in entries}
            entries += [(row, None) for _, row in DESIGN_CAUSES if row not in present]
            if "setup" not in present:
                entries.append(("setup", None))
        print()
        print(GROUP_TITLES[group])
        print(header)
        sums = collections.Counter()
        for row, entry in entries:
            if entry is None:
                print(f"  {row:42s} {0:9d} {0:10.2f} {0:10.3f} {0:10.3f} {0:11.4f}")
                continue
            stages = ", ".join(f"{stage} {count}" for stage, count in sorted(entry["stages"].items()))
            print(f"  {row:42s} {entry['count']:9d} {entry['area']:10.2f} {entry['tt_leak']:10.3f} "
                  f"{entry['ss_leak']:10.3f} {entry['tt_total']:11.4f}  {stages}")
            for note in sorted(entry["notes"]):
                print(f"  {'':42s}   {note}")
            for field in ("count", "area", "tt_leak", "ss_leak", "tt_total"):
                sums[field] += entry[field]
        print(f"  {'total':42s} {sums['count']:9d} {sums['area']:10.2f} {sums['tt_leak']:10.3f} "
              f"{sums['ss_leak']:10.3f} {sums['tt_total']:11.4f}")
        totals.update(sums)
    print()
    print(f"{'placed, without fill':44s} {totals['count']:9d} {totals['area']:10.2f} {totals['tt_leak']:10.3f} "
          f"{totals['ss_leak']:10.3f} {totals['tt_total']:11.4f}")
    fill = rows.get(("excluded", "fill and decap"))
    if fill:
        print(f"{'fill and decap (excluded above)':44s} {fill['count']:9d} {fill['area']:10.2f}")
    print()
    print("Counts reconcile with cell_classes.py: "
          + ", ".join(f"{label} {expected[label]}" for label, _, _ in cell_classes.RULES))

    if args.classes:
        with open(args.classes, "w") as stream:
            stream.write("instance\tmaster\tgroup\tclass\tfirst_stage\n")
            for fields in per_instance:
                stream.write("\t".join(fields) + "\n")


if __name__ == "__main__":
    main()
