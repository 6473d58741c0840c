#!/usr/bin/env python3
# ======================================================================
# proof_summary.py
# Verdicts of the macro access proof's equivalence legs
# ======================================================================

"""Reads each leg's exit code and report and prints one line for it. A leg
named *_fault must end NOT-EQUIVALENT (exit 1) with a difference at a
macro's access record, and its first difference is placed on the clock
edges of the trace. Every other leg must end EQUIVALENT (exit 0). A
missing file, another exit code, an unread report or hints that the
checker left out fail the summary.
A leg that read the flow's netlist names its SHA-256, which sign-off's
report lists under its inputs."""

import json
import os
import re
import sys

CLOCKS = ('ls_clk', 'disp_clk', 'reg_clk')


def edges_in_trace(path):
    names, last, edges, frames = {}, {}, {c: 0 for c in CLOCKS}, 0
    with open(path) as f:
        for line in f:
            line = line.strip()
            match = re.match(r'\$var \S+ \d+ (\S+) (\S+)', line)
            if match:
                names[match.group(1)] = match.group(2)
            elif line.startswith('#'):
                frames += 1
            elif line[:1] in ('0', '1') and names.get(line[1:]) in edges:
                name = names[line[1:]]
                if last.get(name) == '0' and line[0] == '1':
                    edges[name] += 1
                last[name] = line[0]
    return frames, edges


def judge(folder, leg):
    exit_file = os.path.join(folder, leg, 'exit')
    report_file = os.path.join(folder, leg, 'report.json')
    if not os.path.exists(exit_file) or not os.path.exists(report_file):
        return False, '%-12s FAIL  no exit code or no report' % leg
    code = int(open(exit_file).read().strip())
    seconds = open(os.path.join(folder, leg, 'seconds')).read().strip()
    log = open(os.path.join(folder, leg, 'equiv.log')).read()
    if 'ladder left out' in log:
        return False, '%-12s FAIL  the hints were not read (ladder left out), so the search ran unguided' % leg
    report = json.load(open(report_file))
    verdict = report.get('verdict', 'none')
    counted = report.get('counted', {})
    compared = '%s outputs, %s box pins' % (counted.get('outputs_compared'), counted.get('box_pins_compared'))
    if not leg.endswith('_fault'):
        good = code == 0 and verdict == 'EQUIVALENT'
        line = '%-12s %s  %s (exit %d) in %s s, %s compared' % (
            leg, 'PASS' if good else 'FAIL', verdict, code, seconds, compared)
        if good:
            line += '\n             claim: ' + report.get('claim', '')
        digest = os.path.join(folder, leg, 'netlist.sha256')
        if os.path.exists(digest):
            fields = open(digest).read().split()
            if len(fields) != 2:
                return False, line + '\n             FAIL  unread netlist digest'
            line += '\n             netlist: %s sha256 %s' % (fields[1], fields[0])
        return good, line
    differences = report.get('comparison', {}).get('differences', [])
    at_macro = [d for d in differences if '.u_macro.u_record.' in d.get('candidate', '')]
    if code != 1 or verdict != 'NOT-EQUIVALENT' or not at_macro:
        return False, '%-12s FAIL  %s (exit %d): the fault was not found at a macro' % (leg, verdict, code)
    first = at_macro[0]
    line = '%-12s PASS  %s (exit 1) in %s s: %s differs' % (leg, verdict, seconds, first['candidate'])
    trace = os.path.join(folder, leg, 'trace.vcd')
    if not os.path.exists(trace):
        return False, line + '; no trace was written'
    frames, edges = edges_in_trace(trace)
    line += ' in frame %d of the trace, after %s' % (
        frames - 1, ', '.join('%d %s edges' % (edges[c], c) for c in CLOCKS))
    return True, line


def main():
    folder, legs = sys.argv[1], sys.argv[2:]
    results = [judge(folder, leg) for leg in legs]
    text = '\n'.join(line for _, line in results)
    passed = all(good for good, _ in results)
    text += '\nmacro access proof, equivalence legs: %s\n' % ('PASS' if passed else 'FAIL')
    with open(os.path.join(folder, 'equivalence.txt'), 'w') as f:
        f.write(text)
    print(text, end='')
    sys.exit(0 if passed else 1)


if __name__ == '__main__':
    main()
