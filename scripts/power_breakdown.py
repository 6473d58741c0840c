#!/usr/bin/env python3
# ======================================================================
# power_breakdown.py
# Sign-off power by part, class and clock domain
# ======================================================================

import argparse
import collections
import gzip
import json
import os
import re
import sys
import tomllib

TOLERANCE_MW = 0.1

# Relative rounding of the activity file's six significant digits
ROUNDING = 1e-5

FIGURES = [
    "power_mw",
    "internal_power_mw",
    "switching_power_mw",
    "leakage_power_mw",
    "clock_power_mw",
    "sequential_power_mw",
    "combinational_power_mw",
    "macro_power_mw",
    "pad_power_mw",
]

# Macro clock pins and their ports
MACRO_PORTS = [("rclk", "read"), ("wclk", "write")]

# Counted edges may differ from the activity's by one edge over the run.
# The activity holds transitions, so a pin that ends the run high leaves
# half an edge, and the sign-off simulator starts from random values where
# the count starts from unknowns, which can add one edge at power-up.
EDGE_TOLERANCE = 1.0

CAPACITANCE_SCALE = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
VOLTAGE_SCALE = {"v": 1.0, "mv": 1e-3}


class Unavailable(Exception):
    pass


def need(path):
    if not path or not os.path.isfile(path):
        raise Unavailable(f"no file at {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unavailable(f"{where}: '{text}' is not a number") from None


def plain(name):
    return name.replace("\\", "")


# ======================================================================
# Inputs
# ======================================================================

def read_report(path):
    try:
        with open(need(path)) as stream:
            figures = json.load(stream)["figures"]
    except (json.JSONDecodeError, KeyError) as error:
        raise Unavailable(f"{path}: {error}") from None
    missing = [name for name in FIGURES + ["workload_ns"] if name not in figures]
    if missing:
        raise Unavailable(f"{path} lacks {', '.join(missing)}")
    return {name: number(figures[name], name) for name in FIGURES + ["workload_ns"]}


def read_instances(path):
    rows = {}
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Unavailable(f"{path}: unexpected header {header}")
        for count, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Unavailable(f"{path}:{count}: {len(fields)} fields")
            name = plain(fields[0])
            if name in rows:
                raise Unavailable(f"{path}:{count}: {name} is listed twice")
            values = [number(text, f"{path}:{count}") * 1e3 for text in fields[2:]]
            rows[name] = (fields[1], *values)
    if not rows:
        raise Unavailable(f"{path} holds no instances")
    return rows


def read_classes(path):
    rows = {}
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:4] != ["instance", "master", "group", "class"]:
            raise Unavailable(f"{path}: unexpected header {header}")
        for count, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4:
                raise Unavailable(f"{path}:{count}: {len(fields)} fields")
            rows[plain(fields[0])] = (fields[1], fields[2], fields[3])
    return rows


def read_limits(path):
    try:
        with open(need(path), "rb") as stream:
            limits = tomllib.load(stream)
    except tomllib.TOMLDecodeError as error:
        raise Unavailable(f"{path}: {error}") from None
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict) or not macro_mw:
        raise Unavailable(f"{path} has no [power] macro_mw table")
    return {master: number(value, f"macro_mw.{master}") for master, value in macro_mw.items()}


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    activity = {}
    with open(need(path)) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                activity[plain(match.group(1))] = (number(match.group(2), match.group(1)),
                                                   number(match.group(3), match.group(1)))
    if not activity:
        raise Unavailable(f"{path} sets no activity")
    return activity


def read_accesses(path):
    counts = {}
    with open(need(path)) as stream:
        lines = [line.rstrip("\n") for line in stream if not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["pin", "edges", "accesses", "unknown", "span_ns"]:
        raise Unavailable(f"{path}: no header 'pin edges accesses unknown span_ns'")
    for count, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise Unavailable(f"{path}:{count}: {len(fields)} fields")
        if fields[0] in counts:
            raise Unavailable(f"{path}:{count}: {fields[0]} is listed twice")
        try:
            edges, accesses, unknown = (int(text) for text in fields[1:4])
        except ValueError:
            raise Unavailable(f"{path}:{count}: counts are not whole numbers") from None
        span = number(fields[4], f"{path}:{count}")
        if min(edges, accesses, unknown) < 0 or accesses + unknown > edges or span <= 0:
            raise Unavailable(f"{path}:{count}: impossible counts {' '.join(fields[1:])}")
        counts[fields[0]] = (edges, accesses, unknown, span)
    if not counts:
        raise Unavailable(f"{path} counts no pin")
    if len({row[3] for row in counts.values()}) != 1:
        raise Unavailable(f"{path}: the pins were counted over different spans")
    return counts


def read_libraries(path):
    with open(need(path)) as stream:
        text = stream.read()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    here = re.search(r'^set ::so::here "(.*)"$', text, re.M)
    if not match or not here:
        raise Unavailable(f"{path} names no libraries")
    return re.findall(r'"([^"]+)"', match.group(1)), here.group(1)


def read_modes(path):
    clocks = {}
    input_clocks = collections.defaultdict(set)
    constants = set()
    with open(need(path)) as stream:
        for line in stream:
            if line.startswith("create_clock"):
                name = re.search(r"-name (\S+)", line)
                port = re.search(r"\[get_ports \{([^}]+)\}\]", line)
                if name and port:
                    clocks[name.group(1)] = port.group(1)
            elif line.startswith("set_input_delay"):
                clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", line)
                port = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", line)
                if clock and port:
                    input_clocks[port.group(1)].add(clock.group(1))
            elif line.startswith("set_case_analysis"):
                port = re.search(r"\[get_ports \{([^}]+)\}\]", line)
                if port:
                    constants.add(port.group(1))
    if not clocks:
        raise Unavailable(f"{path} creates no clock")
    return clocks, input_clocks, constants


# ======================================================================
# Liberty
# ======================================================================

class Pin:
    def __init__(self):
        self.direction = ""
        self.clock = False
        self.function = ""
        self.related = set()
        self.rise = []
        self.fall = []


class Cell:
    def __init__(self):
        self.pins = collections.defaultdict(Pin)
        self.register = False
        self.gate = False
        self.energy_j = 0.0
        self.kind = None

    def classify(self):
        # register, gate, macro (clock pins but neither), repeater or logic
        if self.kind is None:
            inputs = [name for name, pin in self.pins.items() if pin.direction == "input"]
            outputs = [pin for pin in self.pins.values() if pin.direction == "output"]
            if self.register:
                self.kind = "register"
            elif self.gate:
                self.kind = "gate"
            elif any(pin.clock for pin in self.pins.values()):
                self.kind = "macro"
            elif (len(inputs) == 1 and len(outputs) == 1
                  and re.sub(r"[\s()!]", "", outputs[0].function) == inputs[0]):
                self.kind = "repeater"
            else:
                self.kind = "logic"
        return self.kind


GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
VALUES = re.compile(r'values\s*\(\s*"([^"]*)"')


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    capacitance = voltage = None
    with opener(need(path), "rt") as stream:
        for line in stream:
            opened = line.count("{")
            closed = line.count("}")
            if opened:
                match = GROUP.match(line)
                stack.append(match.groups() if match else ("", ""))
                stack += [("", "")] * (opened - 1)
                if match and match.group(1) == "cell":
                    cells[match.group(2)] = Cell()
                elif match and len(stack) == 3 and stack[1][0] == "cell":
                    if match.group(1) in ("ff", "latch", "ff_bank", "latch_bank"):
                        cells[stack[1][1]].register = True
            if closed:
                del stack[max(0, len(stack) - closed):]
            if opened or closed:
                continue
            if len(stack) == 1:
                if "capacitive_load_unit" in line:
                    unit = re.search(r"\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", line)
                    if unit:
                        capacitance = float(unit.group(1)) * CAPACITANCE_SCALE.get(unit.group(2).lower(), 0)
                elif "voltage_unit" in line:
                    unit = re.search(r'"([\d.]+)\s*(\w+)"', line)
                    if unit:
                        voltage = float(unit.group(1)) * VOLTAGE_SCALE.get(unit.group(2).lower(), 0)
                continue
            if len(stack) < 2 or stack[1][0] != "cell":
                continue
            cell = cells[stack[1][1]]
            kinds = [kind for kind, _ in stack]
            if len(stack) == 2:
                attribute = ATTRIBUTE.match(line)
                if attribute and attribute.group(1) == "clock_gating_integrated_cell":
                    cell.gate = True
            elif len(stack) == 3 and kinds[2] in ("pin", "bus"):
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    pin = cell.pins[stack[2][1]]
                    key, value = attribute.groups()
                    if key == "direction":
                        pin.direction = value
                    elif key == "clock":
                        pin.clock = value == "true"
                    elif key == "function":
                        pin.function = value
            elif len(stack) == 4 and kinds[2] in ("pin", "bus") and kinds[3] == "timing":
                attribute = ATTRIBUTE.match(line)
                if attribute and attribute.group(1) == "related_pin":
                    cell.pins[stack[2][1]].related.add(attribute.group(2).strip())
            elif (len(stack) == 5 and kinds[2] in ("pin", "bus") and kinds[3] == "internal_power"
                  and kinds[4] in ("rise_power", "fall_power")):
                values = VALUES.search(line)
                if values:
                    table = [float(value) for value in values.group(1).split(",")]
                    pin = cell.pins[stack[2][1]]
                    (pin.rise if kinds[4] == "rise_power" else pin.fall).append(table)
    if capacitance and voltage:
        for cell in cells.values():
            if not cell.energy_j:
                cell.energy_j = capacitance * voltage * voltage
    return cells


# ======================================================================
# Netlist
# ======================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


def read_netlist(path):
    with open(need(path)) as stream:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", stream.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    instances = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def net():
        name = plain(take())
        if position < len(tokens) and tokens[position] == "[":
            take()
            name += f"[{take()}]"
            if take() != "]":
                raise Unavailable(f"{path}: part-selects are not read")
        return name

    def connection():
        if tokens[position] == ")":
            return []
        if tokens[position] == "{":
            take()
            nets = []
            while True:
                nets += connection()
                if take() == "}":
                    return nets
        return [net()]

    while position < len(tokens) and tokens[position] != "module":
        position += 1
    while position < len(tokens) and take() != ";":
        pass
    while position < len(tokens):
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            while take() != ";":
                pass
        elif word == "assign":
            raise Unavailable(f"{path}: assign statements are not read")
        else:
            name = plain(take())
            if take() != "(":
                raise Unavailable(f"{path}: instance {name} is not followed by its pins")
            pins = []
            while tokens[position] != ")":
                if take() != ".":
                    raise Unavailable(f"{path}: {name} connects a pin by position")
                pin = take()
                take()
                for one in connection():
                    pins.append((pin, one))
                take()
                if tokens[position] == ",":
                    take()
            take()
            if take() != ";":
                raise Unavailable(f"{path}: no ';' after instance {name}")
            instances[name] = (word, pins)
    if not instances:
        raise Unavailable(f"{path} holds no instances")
    return instances


# ======================================================================
# Clock domains
# ======================================================================

def trace_domains(instances, cells, clocks, input_clocks, constants):
    outputs = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, net in pins:
            direction = cell.pins[pin].direction if pin in cell.pins else ""
            if direction == "output":
                outputs[name].append((pin, net))
            elif direction == "input":
                loads[net].append((name, pin))

    # clock nets, through repeaters and clock gates
    tree = collections.defaultdict(set)
    registers = collections.defaultdict(set)
    macro_pins = collections.defaultdict(set)
    clock_as_data = set()
    for clock, port in clocks.items():
        queue = [port]
        seen = {port}
        while queue:
            for name, pin in loads[queue.pop()]:
                cell = cells[instances[name][0]]
                kind = cell.classify()
                clock_pin = cell.pins[pin].clock
                if kind == "register" and clock_pin:
                    registers[name].add(clock)
                elif kind == "macro" and clock_pin:
                    macro_pins[(name, pin)].add(clock)
                elif (kind == "gate" and clock_pin) or kind == "repeater":
                    tree[name].add(clock)
                    for _, net in outputs[name]:
                        if net not in seen:
                            seen.add(net)
                            queue.append(net)
                else:
                    clock_as_data.add(name)

    # data, forward from registers, macro outputs and clocked inputs
    logic = collections.defaultdict(set)
    queue = []
    for name, domains in registers.items():
        queue += [(net, frozenset(domains)) for _, net in outputs[name]]
    for name, (master, _) in instances.items():
        cell = cells.get(master)
        if cell is None or cell.classify() != "macro":
            continue
        for pin, net in outputs[name]:
            domains = set()
            for related in cell.pins[pin].related:
                domains |= macro_pins.get((name, related), set())
            queue.append((net, frozenset(domains)))
    for port, domains in input_clocks.items():
        if port not in constants and port not in clocks.values():
            queue.append((port, frozenset(domains)))
    while queue:
        net, domains = queue.pop()
        for name, _ in loads[net]:
            if name in tree or cells[instances[name][0]].classify() not in ("repeater", "logic"):
                continue
            if domains <= logic[name]:
                continue
            logic[name] |= domains
            queue += [(output, frozenset(logic[name])) for _, output in outputs[name]]

    assignment = {}
    for name in instances:
        if name in tree:
            assignment[name] = ("clock tree", tree[name])
        elif instances[name][0] in cells and cells[instances[name][0]].classify() == "register":
            assignment[name] = ("registers", registers.get(name, set()))
        else:
            assignment[name] = ("logic", logic.get(name, set()))
    return assignment, macro_pins, clock_as_data


# ======================================================================
# Report
# ======================================================================

def title(text):
    print()
    print("=" * 78)
    print(text)
    print("=" * 78)


def table(headers, rows):
    widths = [max(len(str(row[i])) for row in [headers] + rows) for i in range(len(headers))]
    for row in [headers] + rows:
        cells = [str(value).ljust(widths[0]) if i == 0 else str(value).rjust(widths[i])
                 for i, value in enumerate(row)]
        print("  " + "  ".join(cells).rstrip())


def mw(value):
    return f"{value:.4f}"


class Breakdown:
    def __init__(self, arguments):
        self.arguments = arguments
        self.failures = []
        self.inputs = {}

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL {text}")

    def load(self, key, reader, *paths):
        if key not in self.inputs:
            try:
                self.inputs[key] = reader(*paths)
            except (Unavailable, OSError, ValueError, IndexError) as error:
                self.inputs[key] = None
                self.fail(f"input {key}: {error}")
        if self.inputs[key] is None:
            raise Unavailable(f"input {key} could not be read")
        return self.inputs[key]

    def section(self, name, step):
        try:
            step()
        except Unavailable as error:
            self.fail(f"section '{name}' not computed: {error}")

    def path(self, *parts):
        return os.path.join(self.arguments.signoff, *parts)

    def report(self):
        return self.load("report", read_report, self.path("report.json"))

    def instances(self):
        return self.load("instances", read_instances, self.path("power", "instances.tsv"))

    def activity(self):
        return self.load("activity", read_activity, self.path("activity", "activity.tcl"))

    def macro_cells(self):
        def read(folder):
            cells = {}
            names = sorted(name for name in os.listdir(folder) if name.endswith(".lib"))
            if not names:
                raise Unavailable(f"no macro Liberty in {folder}")
            for name in names:
                before = set(cells)
                read_liberty(os.path.join(folder, name), cells)
                for master in set(cells) - before:
                    if not cells[master].energy_j:
                        raise Unavailable(f"{name} gives no capacitive_load_unit and voltage_unit")
            return cells
        return self.load("macro Liberty", read, self.path("power"))

    def cells(self):
        def read(script):
            libraries, here = read_libraries(script)
            cells = {}
            for library in libraries:
                if os.path.dirname(library) != here:
                    read_liberty(library, cells)
            cells.update(self.macro_cells())
            return cells
        return self.load("Liberty", read, self.path("power", "power.tcl"))

    def split(self):
        # macro rows, standard cells, census classes
        instances = self.instances()
        macros = self.macro_cells()
        limits = self.load("limits", read_limits, self.arguments.limits)
        classes = self.load("classes", read_classes, self.arguments.classes)
        cells = self.cells()

        macro_rows = {name: row for name, row in instances.items() if row[0] in macros}
        standard = {name: row for name, row in instances.items() if row[0] not in macros}
        if not macro_rows:
            raise Unavailable("no instance of a macro Liberty cell in instances.tsv")
        unpriced = sorted({row[0] for row in macro_rows.values()} - set(limits))
        if unpriced:
            raise Unavailable(f"no macro_mw for {', '.join(unpriced)}")
        unclassed = sorted(set(instances) - set(classes))
        unpowered = sorted(set(classes) - set(instances))
        if unclassed:
            self.fail(f"classes: power rows without a census class: {len(unclassed)}, first {unclassed[0]}")
        if unpowered:
            self.fail(f"classes: census instances without a power row: {len(unpowered)}, first {unpowered[0]}")
        return instances, macros, limits, classes, cells, macro_rows, standard

    def print_figures(self):
        report = self.report()
        title("1  Sign-off figures (report.json)")
        table(["figure", "value"], [[name, f"{report[name]:.4f}"] for name in FIGURES]
              + [["workload_ns", f"{report['workload_ns']:.3f}"]])

    def print_split(self):
        report = self.report()
        instances, macros, limits, classes, cells, macro_rows, standard = self.split()
        assumed = sum(limits[row[0]] for row in macro_rows.values())

        title("2  Split of power_mw")
        rows = []
        for name in sorted(macro_rows):
            master, internal, switching, leakage, total = macro_rows[name]
            rows.append([name, master, mw(internal), mw(switching), mw(leakage), mw(total)])
        macro_sum = [sum(row[i] for row in macro_rows.values()) for i in range(1, 5)]
        rows.append([f"{len(macro_rows)} macros", "", *map(mw, macro_sum)])
        print("Macro Liberty power, mW, TT, from instances.tsv:")
        table(["instance", "cell", "internal", "switching", "leakage", "total"], rows)
        standard_sum = [sum(row[i] for row in standard.values()) for i in range(1, 5)]
        print()
        table(["part", "mW"], [
            [f"assumed macro power ({len(macro_rows)} x macro_mw of the limits)", mw(assumed)],
            ["macro Liberty power", mw(macro_sum[3])],
            [f"standard cells ({len(standard)} instances)", mw(standard_sum[3])],
            ["sum of parts", mw(assumed + macro_sum[3] + standard_sum[3])],
        ])

        title("3  Standard cells by census class")
        groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for name, row in standard.items():
            master, group, kind = classes.get(name, (row[0], "unclassed", "unclassed"))
            entry = groups[(group, kind)]
            entry[0] += 1
            for i in range(1, 5):
                entry[i] += row[i]
        rows = [[group, kind, entry[0], *map(mw, entry[1:])] for (group, kind), entry in sorted(groups.items())]
        rows.append(["total", "", len(standard), *map(mw, standard_sum)])
        table(["group", "class", "cells", "internal", "switching", "leakage", "total"], rows)

        # sign-off parts
        # fill, decap and taps have no Liberty cell and no power
        def is_register(name):
            cell = cells.get(standard[name][0])
            return cell is not None and cell.classify() == "register"

        clock = sequential = combinational = 0.0
        for name, row in standard.items():
            if classes.get(name, ("", "", ""))[1] == "clock":
                clock += row[4]
            elif is_register(name):
                sequential += row[4]
            else:
                combinational += row[4]
        every = list(instances.values())
        checks = [
            ("power_mw", "assumed + macro Liberty + standard cells",
             assumed + macro_sum[3] + standard_sum[3]),
            ("internal_power_mw", "internal of every instance", sum(row[1] for row in every)),
            ("switching_power_mw", "switching of every instance", sum(row[2] for row in every)),
            ("leakage_power_mw", "leakage of every instance", sum(row[3] for row in every)),
            ("clock_power_mw", "census group clock", clock),
            ("sequential_power_mw", "other cells with a Liberty ff or latch", sequential),
            ("combinational_power_mw", "other standard cells", combinational),
            ("macro_power_mw", "assumed + macro Liberty", assumed + macro_sum[3]),
            ("pad_power_mw", "no pad cells", 0.0),
        ]
        title("4  Reconciliation with sign-off (tolerance 0.1 mW)")
        rows = []
        misses = []
        for figure, source, value in checks:
            difference = value - report[figure]
            verdict = "ok" if abs(difference) <= TOLERANCE_MW else "MISS"
            rows.append([figure, source, mw(value), mw(report[figure]), f"{difference:+.4f}", verdict])
            if verdict == "MISS":
                misses.append((figure, value, report[figure]))
        table(["figure", "parts", "sum mW", "sign-off mW", "difference", ""], rows)
        for figure, value, given in misses:
            self.fail(f"{figure}: parts give {value:.4f} mW, sign-off {given:.4f} mW")

    def print_macro_clocks(self):
        report = self.report()
        instances = self.instances()
        activity = self.activity()
        macros = self.macro_cells()
        macro_rows = {name: row for name, row in instances.items() if row[0] in macros}
        if not macro_rows:
            raise Unavailable("no macro in instances.tsv")
        clock_of = self.inputs.get("macro pins") or {}
        workload_us = report["workload_ns"] / 1e3

        counts = self.load("accesses", read_accesses, self.arguments.accesses)
        span_ns = next(iter(counts.values()))[3]

        title("5  Macro clock pins: edges against accesses")
        print("Edges are the rising edges of the sign-off activity (transitions / 2).")
        print("Accesses are the rising edges at which the port's enable (ren_in or")
        print("wen_in) was asserted, counted at every macro in a simulation of the")
        print(f"workload test on the routed netlist ({span_ns:.3f} ns), from")
        print(f"{os.path.abspath(self.arguments.accesses)}.")
        print(f"The counted edges must agree with the activity's within {EDGE_TOLERANCE:g} edge over")
        print("the run, and each must carry an access because every macro clock is")
        print("gated. Idle edges are activity edges less accesses. Energy per")
        print("transition is the pin's internal_power in the macro Liberty of the")
        print("power folder. Per microsecond of the sign-off workload.")
        print()
        rows = []
        totals = collections.Counter()
        expected = set()
        for name in sorted(macro_rows):
            cell = macros[macro_rows[name][0]]
            for pin, kind in MACRO_PORTS:
                key = f"{name}.{pin}"
                expected.add(key)
                if pin not in cell.pins or not cell.pins[pin].rise or not cell.pins[pin].fall:
                    raise Unavailable(f"{macro_rows[name][0]}: no internal_power on {pin}")
                rise = sum(map(sum, cell.pins[pin].rise)) / sum(map(len, cell.pins[pin].rise)) * cell.energy_j
                fall = sum(map(sum, cell.pins[pin].fall)) / sum(map(len, cell.pins[pin].fall)) * cell.energy_j
                if key not in activity:
                    raise Unavailable(f"no activity for {key}")
                if key not in counts:
                    self.fail(f"{key}: not counted in {self.arguments.accesses}")
                    continue
                counted_edges, counted_accesses, unknown, _ = counts[key]
                transitions = activity[key][0]
                edges = transitions / 2 / 1e6
                counted = counted_edges / span_ns * 1e3
                accesses = counted_accesses / span_ns * 1e3
                apart = abs(counted - edges) * span_ns / 1e3
                if apart > EDGE_TOLERANCE + edges * span_ns / 1e3 * ROUNDING:
                    self.fail(f"{key}: {counted:.1f} counted edges per us, activity {edges:.1f}, "
                              f"{apart:.1f} edges apart over the run")
                if unknown:
                    self.fail(f"{key}: enable unknown at {unknown} edge{'s' if unknown > 1 else ''}")
                if counted_edges > counted_accesses:
                    self.fail(f"{key}: {counted_edges - counted_accesses} of {counted_edges} "
                              "counted edges without an access on a gated pin")
                accesses = min(accesses, edges)
                idle = edges - accesses
                pin_mw = transitions * (rise + fall) / 2 * 1e3
                idle_mw = idle * 1e6 * (rise + fall) * 1e3
                gated_mw = accesses * 1e6 * (rise + fall) * 1e3
                clock = "+".join(sorted(clock_of.get((name, pin), []))) or "-"
                rows.append([key, clock, f"{edges:.1f}", f"{counted:.1f}", f"{accesses:.1f}", f"{idle:.1f}",
                             f"{100 * accesses / edges:.1f}" if edges else "-",
                             f"{(rise + fall) / 2 * 1e12:.3f}", mw(pin_mw), mw(idle_mw), mw(gated_mw)])
                for field, value in (("edges", edges), ("counted", counted), ("accesses", accesses),
                                     ("idle", idle), ("pin", pin_mw), ("idle_mw", idle_mw), ("gated", gated_mw)):
                    totals[field] += value
                    totals[f"{kind} {field}"] += value
                if macro_rows[name][1] + 1e-9 < pin_mw:
                    self.fail(f"{name}.{pin}: clock pin {pin_mw:.4f} mW exceeds the macro's internal "
                              f"{macro_rows[name][1]:.4f} mW")
        for key in sorted(set(counts) - expected):
            self.fail(f"{key}: counted but not a macro clock pin of instances.tsv")
        for label, prefix in (("read clocks", "read "), ("write clocks", "write "), ("all", "")):
            rows.append([label, "", f"{totals[prefix + 'edges']:.1f}", f"{totals[prefix + 'counted']:.1f}",
                         f"{totals[prefix + 'accesses']:.1f}", f"{totals[prefix + 'idle']:.1f}",
                         f"{100 * totals[prefix + 'accesses'] / totals[prefix + 'edges']:.1f}"
                         if totals[prefix + "edges"] else "-",
                         "", mw(totals[prefix + "pin"]), mw(totals[prefix + "idle_mw"]),
                         mw(totals[prefix + "gated"])])
        table(["pin", "clock", "edges/us", "counted edges/us", "accesses/us", "idle/us", "access %", "pJ/tr",
               "pin mW", "idle mW", "gated mW"], rows)
        internal = sum(row[1] for row in macro_rows.values())
        print()
        table(["macro clock figure", "value"], [
            ["clock pins, mW", mw(totals["pin"])],
            ["other macro pins (internal less clock pins), mW", mw(internal - totals["pin"])],
            ["idle edges, mW", mw(totals["idle_mw"])],
            ["one rise and one fall per access only, mW", mw(totals["gated"])],
            ["clock pins over the workload, nJ", f"{totals['pin'] * workload_us:.2f}"],
            ["one rise and one fall per access, over the workload, nJ", f"{totals['gated'] * workload_us:.2f}"],
        ])
        ports = self.inputs.get("clock ports") or {}
        if ports:
            print()
            table(["clock port", "edges/us"],
                  [[clock, f"{activity[port][0] / 2 / 1e6:.1f}" if port in activity else "-"]
                   for clock, port in ports.items()])

    def trace(self):
        cells = self.cells()
        clocks, input_clocks, constants = self.load("modes", read_modes, self.path("power", "mode.sdc"))
        netlist_path = self.arguments.netlist or self.path("layout", "final.v")
        netlist = self.load("netlist", read_netlist, netlist_path)
        unknown = sorted({master for master, _ in netlist.values() if master not in cells})
        assignment, macro_pins, clock_as_data = trace_domains(netlist, cells, clocks, input_clocks, constants)
        self.inputs["macro pins"] = macro_pins
        self.inputs["clock ports"] = clocks
        self.inputs["trace"] = (clocks, netlist, assignment, clock_as_data, unknown, netlist_path)

    def print_domains(self):
        if self.inputs.get("trace") is None:
            raise Unavailable("the clock trace did not run")
        clocks, netlist, assignment, clock_as_data, unknown, netlist_path = self.inputs["trace"]
        instances = self.instances()
        macros = self.macro_cells()
        classes = self.load("classes", read_classes, self.arguments.classes)
        standard = {name: row for name, row in instances.items() if row[0] not in macros}
        total = sum(row[4] for row in standard.values())

        title("6  Standard-cell power by clock domain")
        print(f"Netlist {netlist_path}, clocks and input delays of power/mode.sdc.")
        print("Clock-tree cells and registers take the clock that reaches their clock")
        print("pin, traced from each clock port through buffers, inverters and clock")
        print("gates. Other cells take the domains of the registers, macro outputs and")
        print("clocked input ports that reach them forward through logic. A cell with")
        print("more than one domain is mixed. Unclocked cells are reached by none (ties,")
        print("spare cells, logic held by set_case_analysis).")
        print()
        rows = collections.defaultdict(lambda: collections.Counter())
        mixed = collections.defaultdict(lambda: [0, 0.0])
        unclocked = collections.defaultdict(lambda: [0, 0.0])
        physical = [0, 0.0]
        unassigned = []
        order = list(clocks) + ["mixed", "unclocked"]
        for name, row in standard.items():
            if name not in assignment:
                if row[4] == 0 and classes.get(name, ("", "", ""))[1] in ("excluded", "physical"):
                    physical[0] += 1
                    physical[1] += row[4]
                else:
                    unassigned.append((name, row[0], "not in the netlist", row[4]))
                continue
            if row[0] in unknown:
                unassigned.append((name, row[0], "no Liberty cell", row[4]))
                continue
            kind, domains = assignment[name]
            if len(domains) == 1:
                domain = next(iter(domains))
            elif domains:
                domain = "mixed"
                key = "+".join(sorted(domains))
                mixed[key][0] += 1
                mixed[key][1] += row[4]
            else:
                domain = "unclocked"
                key = classes.get(name, ("", "?", "?"))[2]
                unclocked[key][0] += 1
                unclocked[key][1] += row[4]
            rows[domain][kind] += row[4]
            rows[domain]["cells"] += 1
        missing = sorted(name for name in assignment if name not in instances)
        if missing:
            self.fail(f"domains: netlist instances without a power row: {len(missing)}, first {missing[0]}")

        lines = []
        assigned = 0.0
        for domain in order:
            entry = rows[domain]
            power = entry["clock tree"] + entry["registers"] + entry["logic"]
            assigned += power
            lines.append([domain, entry["cells"], mw(entry["clock tree"]), mw(entry["registers"]),
                          mw(entry["logic"]), mw(power), f"{100 * power / total:.1f}" if total else "-"])
        lines.append(["physical only, not in the netlist", physical[0], "", "", "", mw(physical[1]), ""])
        left = sum(item[3] for item in unassigned)
        lines.append(["unassigned", len(unassigned), "", "", "", mw(left), ""])
        lines.append(["standard cells", len(standard), "", "", "", mw(total), "100.0"])
        table(["domain", "cells", "clock tree mW", "registers mW", "logic mW", "total mW", "share %"], lines)
        if mixed:
            print()
            print("Mixed cells by domains:")
            table(["domains", "cells", "mW"], [[key, count, mw(power)] for key, (count, power) in sorted(mixed.items())])
        if unclocked:
            print()
            print("Unclocked cells by census class:")
            table(["class", "cells", "mW"],
                  [[key, count, mw(power)] for key, (count, power) in sorted(unclocked.items())])
        if unassigned:
            print()
            print("Unassigned cells:")
            table(["instance", "cell", "reason", "mW"],
                  [[name, master, reason, mw(power)] for name, master, reason, power in sorted(unassigned)])
        census_clock = {name for name, row in classes.items() if row[1] == "clock"}
        traced = {name for name, (kind, _) in assignment.items() if kind == "clock tree"}
        print()
        table(["trace check", "cells"], [
            ["clock-tree cells traced", len(traced)],
            ["census clock group", len(census_clock)],
            ["in one and not the other", len(traced ^ census_clock)],
            ["cells reached by a clock on a data pin", len(clock_as_data)],
        ])
        difference = assigned + physical[1] + left - total
        if abs(difference) > TOLERANCE_MW:
            self.fail(f"domains: rows sum to {assigned + physical[1] + left:.4f} mW, "
                      f"standard cells {total:.4f} mW")

    def run(self):
        print(f"Power breakdown of {os.path.abspath(self.arguments.signoff)}")
        self.section("sign-off figures", self.print_figures)
        self.section("split", self.print_split)
        self.section("clock trace", self.trace)
        self.section("macro clock pins", self.print_macro_clocks)
        self.section("clock domains", self.print_domains)
        print()
        if self.failures:
            print(f"RESULT FAIL, {len(self.failures)} failures")
            return 1
        print("RESULT PASS")
        return 0


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by part, class and clock domain")
    parser.add_argument("--signoff", required=True, help="sign-off output folder, e.g. build/signoff/dptx")
    parser.add_argument("--classes", required=True, help="census classes.tsv")
    parser.add_argument("--limits", required=True, help="limits TOML with [power] macro_mw")
    parser.add_argument("--accesses", required=True,
                        help="macro clock edges and enabled edges of the workload, e.g. build/verif/macro_access/accesses.tsv")
    parser.add_argument("--netlist", help="netlist for the clock trace (default: SIGNOFF/layout/final.v)")
    return Breakdown(parser.parse_args()).run()


if __name__ == "__main__":
    sys.exit(main())
