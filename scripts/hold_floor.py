#!/usr/bin/env python3
# ======================================================================
# hold_floor.py
# Hold endpoints that miss without hold buffers
# ======================================================================

import argparse
import collections
import math
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import census  # noqa: E402

# Early derate of the SDCs, which the pads' delays take in hold analysis
EARLY_DERATE = 0.95


def fail(message):
    sys.exit(f"FAIL {message}")


def read_table(path):
    if not os.path.exists(path):
        fail(f"no table at {path}")
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in stream]
    if not rows:
        fail(f"empty table {path}")
    return rows


def signoff_slacks(path):
    # Hold slack of each endpoint in a sign-off timing run, in ps
    if not os.path.exists(path):
        fail(f"no sign-off timing table at {path}")
    found = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["slack", "min"]:
                found[fields[5]] = float(fields[4]) * 1e3
    if not found:
        fail(f"no hold slacks in {path}")
    return found


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description="Hold floor of a routed layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--work", required=True, help="folder of the tables of hold_floor.tcl")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--margin", type=float, required=True, help="ps, both modes")
    parser.add_argument("--signoff-timing", required=True, help="sign-off timing folder, with MODE/FF/sta.tsv")
    parser.add_argument("--reset-ports", nargs="+", required=True)
    parser.add_argument("--missing", required=True, help="table of the endpoints that miss")
    parser.add_argument("--removable", required=True, help="list of hold buffers above the floor")
    args = parser.parse_args()

    netlist = census.Netlist(args.def_file, census.read_lefs(args.lef))
    plain = {name.replace("\\", ""): name for name in netlist.masters}
    first_stage, second_stage = netlist.reset_synchronizers(set(args.reset_ports))
    synchronizers = first_stage | second_stage

    def endpoint_class(endpoint):
        if "/" not in endpoint:
            return "output ports"
        inst, pin = endpoint.rsplit("/", 1)
        if inst not in plain:
            fail(f"endpoint {endpoint} names no instance of the DEF")
        return census.endpoint_class(netlist, synchronizers, plain[inst], pin)

    # ------------------------------------------------------------------
    # Slacks, calibration and floor per mode
    # ------------------------------------------------------------------

    floor = {}
    print(f"Hold floor of {args.def_file}, FF corner, margin {args.margin:g} ps in every mode")
    print()
    print("Calibration: extracted minus estimated slack per endpoint, with the hold buffers in place")
    print(f"{'mode':6s} {'endpoints':>9s} {'mean ps':>8s} {'sd ps':>7s} {'5% ps':>7s} {'95% ps':>7s} "
          f"{'max |ps|':>8s} {'sign-off max |ps|':>17s}")
    spread = {}
    for mode in args.modes:
        rows = read_table(os.path.join(args.work, f"endpoints_{mode}.tsv"))
        reference = signoff_slacks(os.path.join(args.signoff_timing, mode, "FF", "sta.tsv"))
        offsets = []
        worst_signoff = 0.0
        floor[mode] = {}
        for row in rows:
            endpoint = row["endpoint"]
            if "-" in (row["extracted"], row["estimated"], row["estimated_bare"]):
                fail(f"{mode} {endpoint}: no slack in every state ({row})")
            extracted = float(row["extracted"])
            if endpoint not in reference:
                fail(f"{mode} {endpoint}: not timed in sign-off")
            worst_signoff = max(worst_signoff, abs(extracted - reference[endpoint]))
            offset = extracted - float(row["estimated"])
            offsets.append(offset)
            floor[mode][endpoint] = (float(row["estimated_bare"]) + offset, extracted)
        if len(rows) != len(reference):
            fail(f"{mode}: {len(rows)} endpoints, sign-off timed {len(reference)}")
        if worst_signoff > 0.01:
            fail(f"{mode}: extracted slacks differ from sign-off by up to {worst_signoff:.3f} ps")
        spread[mode] = statistics.pstdev(offsets)
        print(f"{mode:6s} {len(offsets):9d} {statistics.mean(offsets):8.2f} {spread[mode]:7.2f} "
              f"{percentile(offsets, 0.05):7.2f} {percentile(offsets, 0.95):7.2f} "
              f"{max(abs(value) for value in offsets):8.2f} {worst_signoff:17.3f}")

    # ------------------------------------------------------------------
    # Pad delay of the strongest hold cell
    # ------------------------------------------------------------------

    delays = collections.defaultdict(list)
    for row in read_table(os.path.join(args.work, f"buffers_{args.modes[0]}.tsv")):
        delays[row["master"].split("_")[0]].append(min(float(row["delay_rise"]), float(row["delay_fall"])))
    if "HB4xp67" not in delays:
        fail("no HB4xp67 hold buffer in the design to take a pad delay from")
    pad = statistics.median(delays["HB4xp67"]) * EARLY_DERATE
    print()
    print(f"Pad delay: HB4xp67 at FF as placed, median of {len(delays['HB4xp67'])} cells, "
          f"times the early derate {EARLY_DERATE}: {pad:.1f} ps")

    # ------------------------------------------------------------------
    # Endpoints that miss
    # ------------------------------------------------------------------

    needs = collections.defaultdict(dict)
    with open(args.missing, "w") as stream:
        stream.write("endpoint\tmode\tslack_bare_ps\tslack_padded_ps\tneed_ps\tclass\n")
        for mode in args.modes:
            for endpoint, (bare, padded) in sorted(floor[mode].items()):
                if bare < args.margin:
                    need = args.margin - bare
                    needs[endpoint][mode] = need
                    stream.write(f"{endpoint}\t{mode}\t{bare:.2f}\t{padded:.2f}\t{need:.2f}\t{endpoint_class(endpoint)}\n")

    print()
    print(f"Endpoints below the margin without hold buffers (table {args.missing})")
    print(f"{'class':24s} {'mode':9s} {'endpoints':>9s} {'need ps':>9s} {'HB4xp67':>8s} {'need <= sd':>10s}")
    classes = sorted({endpoint_class(endpoint) for endpoint in needs})
    for label in classes:
        for mode in args.modes + ["either"]:
            chosen = {endpoint: values for endpoint, values in needs.items() if endpoint_class(endpoint) == label
                      and (mode == "either" or mode in values)}
            if not chosen:
                continue
            amounts = [max(values.values()) if mode == "either" else values[mode] for values in chosen.values()]
            near = sum(1 for endpoint, values in chosen.items()
                       if min(args.margin - floor[one][endpoint][0] for one in values) <= max(spread.values()))
            cells = sum(math.ceil(amount / pad) for amount in amounts)
            print(f"{label:24s} {mode:9s} {len(chosen):9d} {sum(amounts):9.1f} {cells:8d} {near:10d}")
    amounts = [max(values.values()) for values in needs.values()]
    cells = sum(math.ceil(amount / pad) for amount in amounts)
    print(f"{'total':24s} {'either':9s} {len(needs):9d} {sum(amounts):9.1f} {cells:8d}")
    print("HB4xp67 counts one chain of cells per endpoint; endpoints that share a path can share pads, "
          "so fewer cells can do.")
    print("'either' takes each endpoint once, with the larger need of the two modes.")
    print(f"'need <= sd' counts endpoints whose need is within the larger calibration spread "
          f"({max(spread.values()):.1f} ps), whose status the estimate cannot settle.")

    # ------------------------------------------------------------------
    # Hold buffers above the floor
    # ------------------------------------------------------------------

    # A buffer goes if every endpoint that it reaches meets the margin
    # with no hold buffer at all, in every mode. Then no endpoint that
    # needs a pad lies behind it, so all such buffers can go together.
    buffers = sorted(name for name in netlist.masters if name.startswith("hold"))
    removable = []
    by_class = collections.Counter()
    for name in buffers:
        ends = netlist.cone(name)
        names = {inst.replace("\\", "") + "/" + pin if inst != "PIN" else pin for inst, pin in ends}
        if all(endpoint not in needs for endpoint in names):
            removable.append(name)
            by_class[census.hold_class(netlist, synchronizers, second_stage | set(args.reset_ports), name)] += 1
    with open(args.removable, "w") as stream:
        for name in removable:
            stream.write(name + "\n")
    print()
    print(f"Hold buffers above the floor: {len(removable)} of {len(buffers)} (list {args.removable})")
    for label, count in by_class.most_common():
        print(f"  {label:24s} {count:6d}")


if __name__ == "__main__":
    main()
