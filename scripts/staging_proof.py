#!/usr/bin/env python3
# ======================================================================
# staging_proof.py
# Property proof of one FIFO against its earlier version
# ======================================================================

"""The macros are cut out of both versions, so that their read data is
one shared input and their pins are compared. Every register is compared
too, except a staged word that is not valid, and the miter assumes the
registers equal at the start, as a matched power-up. Exit 0 is a proof,
exit 1 a difference, and anything else, an undecided proof included, 2."""

import argparse
import json
import os
import re
import subprocess
import sys

RAMS = {'stream_fifo': '128x64', 'packet_fifo': '64x64'}
OUTPUTS = {'ready', 'source_reset', 'read_data', 'words_held'}

STUB = """(* blackbox *)
module fakeregfile_{size} (output [63:0] rdata_out, input [{a}:0] raddr_in, input rclk,
  input ren_in, input [{a}:0] waddr_in, input wclk, input [63:0] wdata_in, input wen_in,
  input [63:0] wmask_in);
endmodule
"""


def prepare(module, version, rtl_dir, work):
    size = RAMS[module]
    stub = os.path.join(work, 'macro_stub.v')
    with open(stub, 'w') as f:
        f.write(STUB.format(size=size, a=6 if size == '128x64' else 5))
    sources = ['dptx_pkg.sv', 'sync_cell.sv', 'fifo_ram_%s.sv' % size, module + '.sv']
    name = '%s_%s' % (module, version)
    script = os.path.join(work, name + '.ys')
    with open(script, 'w') as f:
        f.write('read_slang --top %s %s %s\n' % (
            module, ' '.join(os.path.join(rtl_dir, s) for s in sources), stub))
        f.write('hierarchy -top %s\nproc\nflatten\nopt_clean\n' % module)
        f.write('expose -input w:u_ram*.read_data\n')
        f.write('expose w:u_ram*.write_enable w:u_ram*.write_address w:u_ram*.write_data '
                'w:u_ram*.read_enable w:u_ram*.read_address\n')
        f.write('expose -dff\n')
        f.write('select -assert-count %d t:fakeregfile_%s\n' % (2 if size == '128x64' else 1, size))
        f.write('delete t:fakeregfile_%s\nopt_clean\n' % size)
        f.write('rename %s %s\n' % (module, name))
        f.write('write_rtlil %s.il\nwrite_json %s.json\n' % (name, name))
    run(['yosys', '-q', '-l', name + '.log', '-s', name + '.ys'], work)
    with open(os.path.join(work, name + '.json')) as f:
        ports = json.load(f)['modules'][name]['ports']
    return name, {p: (v['direction'], len(v['bits'])) for p, v in ports.items()}


def run(command, work):
    result = subprocess.run(command, cwd=work)
    if result.returncode != 0:
        print('could not run: %s (exit %d)' % (' '.join(command), result.returncode))
        sys.exit(2)


def write_miter(module, golden, candidate, ports, work):
    def escaped(p):
        return '\\%s ' % p if '.' in p else p

    def plain(p):
        return p.replace('.', '_')

    inputs = [p for p, (d, _) in ports.items() if d == 'input']
    outputs = [p for p, (d, _) in ports.items() if d == 'output']
    checks = {}
    lines = ['module miter_%s (' % module]
    lines += ('  input [%d:0] %s' % (ports[p][1] - 1, plain(p)) + (',' if i < len(inputs) - 1 else '')
              for i, p in enumerate(inputs))
    lines.append(');')
    for side in ('golden', 'candidate'):
        for p in outputs:
            lines.append('  wire [%d:0] %s_%s;' % (ports[p][1] - 1, side, plain(p)))
    for side, name in (('golden', golden), ('candidate', candidate)):
        pins = ['.%s(%s)' % (escaped(p), plain(p)) for p in inputs]
        pins += ['.%s(%s_%s)' % (escaped(p), side, plain(p)) for p in outputs]
        lines.append('  %s u_%s (%s);' % (name, side, ', '.join(pins)))
    lines.append("  reg started = 1'b0;")
    lines.append("  always @($global_clock) started <= 1'b1;")
    lines.append('  always @* begin')
    for p in outputs:
        same = '(golden_%s == candidate_%s)' % (plain(p), plain(p))
        if p == 'staged_data':
            same = '(!golden_staged_valid || %s)' % same
        elif p.endswith('.write_data'):
            same = '(!golden_%s_write_enable || %s)' % (plain(p.rsplit('.', 1)[0]), same)
        lines.append('    if (!started) assume %s;' % same)
        lines.append('    if (started) assert %s;' % same)
        checks[len(lines)] = p
    lines.append('  end')
    lines.append('endmodule')
    with open(os.path.join(work, 'miter_%s.v' % module), 'w') as f:
        f.write('\n'.join(lines) + '\n')
    return checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--module', required=True, choices=sorted(RAMS))
    parser.add_argument('--golden', required=True, help='RTL folder of the earlier version')
    parser.add_argument('--candidate', required=True, help='RTL folder of the later version')
    parser.add_argument('--work', required=True)
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    golden, golden_ports = prepare(args.module, 'golden', os.path.abspath(args.golden), work)
    candidate, candidate_ports = prepare(args.module, 'candidate', os.path.abspath(args.candidate), work)
    if golden_ports != candidate_ports:
        print('the two versions expose different ports')
        sys.exit(2)
    checks = write_miter(args.module, golden, candidate, golden_ports, work)

    job = 'proof_%s' % args.module
    with open(os.path.join(work, job + '.sby'), 'w') as f:
        f.write('[options]\nmode prove\nmulticlock on\n\n[engines]\nabc pdr\n\n[script]\n')
        f.write('read_rtlil %s.il\nread_rtlil %s.il\n' % (golden, candidate))
        f.write('read_verilog -formal miter_%s.v\nprep -top miter_%s\n\n' % (args.module, args.module))
        f.write('[files]\n%s.il\n%s.il\nmiter_%s.v\n' % (golden, candidate, args.module))
    try:
        result = subprocess.run(['sby', '-f', job + '.sby'], cwd=work, capture_output=True, text=True,
                                timeout=900)
    except subprocess.TimeoutExpired:
        print('%s: NO ANSWER within 900 s' % args.module)
        sys.exit(2)
    with open(os.path.join(work, job + '.log'), 'w') as f:
        f.write(result.stdout + result.stderr)
    status = re.search(r'DONE \((\w+), rc=(\d+)\)', result.stdout)
    registers = sum(1 for p in golden_ports if golden_ports[p][0] == 'output'
                    and p not in OUTPUTS and not p.startswith('u_ram'))
    compared = len(checks)
    if status and status.group(1) == 'PASS':
        print('%s: PROVED, %d signals compared at every step (%d registers), '
              'outputs and macro pins equal' % (args.module, compared, registers))
        sys.exit(0)
    if status and status.group(1) == 'FAIL':
        failed = sorted(set(re.findall(r'miter_%s\.v:(\d+)\.\d+-\S+ step (\d+)' % args.module,
                                       result.stdout)))
        for line, step in failed:
            print('%s: DIFFERS at step %s: %s' % (args.module, step, checks.get(int(line), 'line ' + line)))
        sys.exit(1 if failed else 2)
    print('%s: NO ANSWER (%s)' % (args.module, status.group(0) if status else 'no status line'))
    sys.exit(2)


if __name__ == '__main__':
    main()
