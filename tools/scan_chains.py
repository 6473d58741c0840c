#!/usr/bin/env python3
# ======================================================================
# scan_chains.py
# Trace scan chains through a gate-level netlist
# ======================================================================

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP   = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
PLAIN_FLOP  = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
BUFFER      = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER    = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE  = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SYNC_FIRST  = re.compile(r"\.first(\[\d+\])?\$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN      = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(),{}]*?)\s*\)")
ASSIGN   = re.compile(r"^\s*assign\s+(\\\S+\s|[\w$\[\]]+)\s*=\s*(\\\S+\s|[\w$\[\]']+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

class Netlist:

    def __init__(self, path):
        self.text       = open(path).read()
        self.cell       = {}
        self.pins       = {}
        self.span       = {}
        self.loads      = defaultdict(list)
        self.driver     = {}
        self.aliases    = defaultdict(list)
        self.port_names = set()
        self.parse()

    def parse(self):
        for match in INSTANCE.finditer(self.text):
            master, name = match.group(1), net_name(match.group(2))
            if master in KEYWORDS:
                continue
            pins = {}
            for pin in PIN.finditer(match.group(3)):
                net = net_name(pin.group(2))
                if net:
                    pins[pin.group(1)] = net
            self.cell[name] = master
            self.pins[name] = pins
            self.span[name] = (match.start(3), match.end(3))
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for match in ASSIGN.finditer(self.text):
            target, source = net_name(match.group(1)), net_name(match.group(2))
            self.aliases[source].append(target)
            self.driver.setdefault(target, ("assign", source))

    # Spare flops (the specification's section 5.5) stay out of the chains,
    # with scan enable and scan input on their cluster's tie net
    def scan_flops(self):
        return sorted(name for name, master in self.cell.items()
                      if SCAN_FLOP.match(master) and not name.startswith("spare_"))

    def spare_flops(self):
        return sorted(name for name, master in self.cell.items()
                      if SCAN_FLOP.match(master) and name.startswith("spare_"))

    def plain_flops(self):
        return sorted(name for name, master in self.cell.items()
                      if PLAIN_FLOP.match(master) and not SCAN_FLOP.match(master))

    # Ends reached from a net through buffers, inverters and assigns:
    # scan-in pins of scan flops and scan_out ports, with the inversions
    def successors(self, net, ports):
        found   = []
        pending = [(net, 0)]
        seen    = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ports:
                found.append(("port", current, inverted))
            for target in self.aliases.get(current, []):
                pending.append((target, inverted))
            for name, pin in self.loads.get(current, []):
                master = self.cell[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((self.pins[name].get("Y"), inverted))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((self.pins[name].get("Y"), inverted ^ 1))
        return found

    # The clock port behind a clock pin, through buffers, inverters and
    # clock gates
    def clock_root(self, net):
        for _ in range(64):
            if net is None:
                return "none"
            if net in self.port_names:
                return net
            name, pin = self.driver.get(net, (None, None))
            if name is None:
                return "undriven"
            if name == "assign":
                net = pin
                continue
            master = self.cell[name]
            if CLOCK_GATE.match(master):
                net = self.pins[name].get("CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.pins[name].get("A")
            else:
                return f"logic {name}"
        return "loop"


# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

def trace(netlist, chains, check_enable=True):
    errors   = []
    scan_in  = [f"scan_in[{i}]" for i in range(chains)]
    scan_out = {f"scan_out[{i}]": i for i in range(chains)}
    netlist.port_names = set(scan_in) | set(scan_out) | {"ls_clk", "disp_clk", "reg_clk", "scan_en"}
    result   = []
    on_chain = {}

    for index in range(chains):
        members  = []
        inverted = 0
        net      = scan_in[index]
        while True:
            ends  = netlist.successors(net, scan_out)
            where = f"after {members[-1]}" if members else f"at scan_in[{index}]"
            if not ends:
                errors.append(f"chain {index} broken {where}: no scan-in pin or scan_out port follows")
                break
            if len(ends) > 1:
                names = ", ".join(name for _, name, _ in ends[:4])
                errors.append(f"chain {index} broken {where}: it branches to {names}")
                break
            kind, name, flips = ends[0]
            inverted ^= flips
            if kind == "port":
                if scan_out[name] != index:
                    errors.append(f"chain {index} ends at {name}")
                elif not members:
                    errors.append(f"chain {index} holds no flop")
                break
            if name in on_chain:
                errors.append(f"chain {index} broken {where}: {name} is already in chain {on_chain[name]}")
                break
            on_chain[name] = index
            members.append(name)
            inverted ^= 1
            net = netlist.pins[name].get("QN")
        domains = sorted({netlist.clock_root(netlist.pins[name].get("CLK")) for name in members})
        result.append({"index": index, "members": members, "inverted": inverted, "domains": domains})

    # Every flop on a chain, every chain in one clock domain, every
    # scan enable from scan_en
    for name in netlist.scan_flops():
        if name not in on_chain:
            errors.append(f"scan flop {name} is on no chain")
        enable = netlist.pins[name].get("SE")
        if check_enable and (enable is None or not reaches_port(netlist, enable, "scan_en")):
            errors.append(f"scan flop {name} has its SE pin on {enable}, not on scan_en")
    for name in netlist.spare_flops():
        if name in on_chain:
            errors.append(f"spare flop {name} is on chain {on_chain[name]}")
        for pin in ("SE", "SI"):
            net = netlist.pins[name].get(pin) or ""
            if not re.match(r"^spare_s\d+_low$", net):
                errors.append(f"spare flop {name} has its {pin} pin on {net or 'no net'}, not on its tie")
    for name in netlist.plain_flops():
        errors.append(f"flop {name} ({netlist.cell[name]}) is not a scan flop")
    for chain in result:
        if len(chain["domains"]) > 1:
            errors.append(f"chain {chain['index']} mixes clock domains {', '.join(chain['domains'])}")
        if chain["members"] and SYNC_FIRST.search(chain["members"][-1]):
            errors.append(f"chain {chain['index']} ends on the synchronizer stage {chain['members'][-1]}")
    return result, errors


# Timing repair may rebuffer the enable with pairs of inverters, so the
# port is reached only with an even count of them
def reaches_port(netlist, net, port):
    inverted = 0
    for _ in range(64):
        if net == port:
            return inverted == 0
        name, pin = netlist.driver.get(net, (None, None))
        if name is None:
            return False
        if name == "assign":
            net = pin
        elif BUFFER.match(netlist.cell[name]):
            net = netlist.pins[name].get("A")
        elif INVERTER.match(netlist.cell[name]):
            net = netlist.pins[name].get("A")
            inverted ^= 1
        else:
            return False
    return False


# ----------------------------------------------------------------------
# Faulty copies
# ----------------------------------------------------------------------

# The middle flop of a chain gets one scan pin tied low
def write_fault(netlist, chains, fault, path):
    pin   = {"broken_link": "SI", "enable_low": "SE"}[fault]
    chain = chains[0 if fault == "broken_link" else 1]
    if not chain["members"]:
        sys.exit(f"ERROR chain {chain['index']} has no flops to break")
    name  = chain["members"][len(chain["members"]) // 2]
    start, end = netlist.span[name]
    body  = netlist.text[start:end]
    new_body, count = re.subn(r"\.%s\s*\([^()]*\)" % pin, f".{pin}(1'b0)", body)
    if count != 1:
        sys.exit(f"ERROR {name} has no single {pin} connection")
    with open(path, "w") as stream:
        stream.write(netlist.text[:start] + new_body + netlist.text[end:])
    print(f"fault {fault}: {pin} of {name} in chain {chain['index']} tied low in {path}")


# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

def write_include(chains, path, source):
    lengths  = ", ".join(str(len(chain["members"])) for chain in chains)
    inverted = ", ".join(str(chain["inverted"]) for chain in chains)
    with open(path, "w") as stream:
        stream.write("// scan_chains.svh, generated by tools/scan_chains.py\n")
        stream.write(f"// from {source}\n\n")
        stream.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        stream.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        stream.write(f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{inverted}}};\n")


def write_report(chains, path, source):
    with open(path, "w") as stream:
        stream.write(f"# chains.rpt, generated by tools/scan_chains.py from {source}\n")
        stream.write(f"# {'chain':>5} {'flops':>6} {'inverts':>8}  domain\n")
        for chain in chains:
            stream.write(f"  {chain['index']:5d} {len(chain['members']):6d} {chain['inverted']:8d}  "
                         f"{' '.join(chain['domains'])}\n")
        for chain in chains:
            stream.write(f"\nchain {chain['index']}\n")
            for name in chain["members"]:
                stream.write(f"  {name}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains",  type=int, default=16)
    parser.add_argument("--include")
    parser.add_argument("--report")
    parser.add_argument("--fault",   choices=["broken_link", "enable_low"])
    parser.add_argument("--write")
    parser.add_argument("--no-enable-check", action="store_true")
    options = parser.parse_args()

    netlist = Netlist(options.netlist)
    chains, errors = trace(netlist, options.chains, not options.no_enable_check)

    if options.fault:
        if errors:
            sys.exit(f"ERROR the netlist to be broken does not trace: {errors[0]}")
        write_fault(netlist, chains, options.fault, options.write)
        return 0

    if options.report:
        write_report(chains, options.report, options.netlist)
    for error in errors[:40]:
        print(f"ERROR {error}")
    if len(errors) > 40:
        print(f"ERROR {len(errors) - 40} more")
    if errors:
        print(f"TRACE FAIL: {len(errors)} faults in {len(chains)} chains")
        return 1
    if options.include:
        write_include(chains, options.include, options.netlist)
    flops = sum(len(chain["members"]) for chain in chains)
    lengths = [len(chain["members"]) for chain in chains]
    print(f"TRACE PASS: {len(chains)} chains, {flops} scan flops, lengths {min(lengths)} to {max(lengths)}; "
          f"{len(netlist.spare_flops())} spare flops tied out of the chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
