# aquamarine-dptx

aquamarine-dptx is the DisplayPort 2.1 128b/132b main-link transmitter of a
GPU display engine, built as a flat hard block in ASAP7 with a 1.0 GHz link
clock. Four display streams and a secondary packet stream enter through
two-clock SRAM FIFOs on the west edge. A slot allocator and a byte crossbar
place them into a 64-slot multi-stream transport frame, two interleaved
RS(254,250) encoders add parity, and each of four lanes scrambles, frames and
gears its bytes down to one 20-bit PHY word per cycle on the east edge.

<img src="doc/layout.png" width="300" alt="Routed layout of dptx">

The routed block (run layout-base, 103.1 x 152.6 um), drawn by
scripts/layout_image.tcl without the supply grid: the macro columns on the
west beside the M7 band, the crossbar and allocator in the centre, the lane
logic on the east.

## Targets and results

Every measured figure below comes from the layout of run layout-base, built from
commit 6ed8f98 and signed off by `signoff run signoff/dptx.toml`
(records in [runs/](runs/)), unless the table names another source. The
SRAM views are typical only, so figures on paths through the macros are
estimates.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| ls_clk setup at SS, func | slack >= 0 at 1.0 GHz | +24.8 ps, TNS 0 | sign-off, run layout-base | met |
| Hold at SS, TT and FF, func | slack >= 0 | +13.4 ps (FF) | sign-off, run layout-base | met |
| Hold in shift mode | slack >= 0 | -38.2 ps on 44 endpoints (FF) | sign-off, run layout-base | open |
| Coded rate at UHBR20 | >= 77.57 Gb/s | 77.576 Gb/s | bench, `+test=workload` | met |
| Grant-to-PHY latency | <= 24 cycles | 12 cycles | bench, every run | met |
| ls_clk insertion, SS / FF | <= 350 ps | 398.6 / 222.7 ps | clock report, run layout-base | open at SS |
| ls_clk skew, SS / FF | <= 80 ps | 50.0 / 28.9 ps | clock report, run layout-base | met |
| ls_clk flops behind a regional gate | >= 85% | 95.3% | clock report, run layout-base | met |
| SLVT cells | <= 25% | 0% | layout check, run layout-base | met |
| Starting utilization | 48% | 47.75% | floorplan check, run layout-base | met |
| Outline height over width | 1.5 | 1.500 | floorplan check, run layout-base | met |
| Static IR drop per rail | <= 3% | 2.90% | sign-off, run layout-base | met |
| Routing layers | signals M2 to M7, power M8 and M9 | as limited | sign-off and layout check | met |
| DRC, LVS | clean | 0 markers, clean | sign-off, run layout-base | met |
| Cells (ceiling 100,000; estimate 50,000) | <= 100,000 | 26,058 synthesized, 47,005 placed | synthesis and sign-off, run layout-base | met |
| Coverage, lines and branches | >= 90% | 100%, 100% | sign-off, run layout-base | met |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off, run layout-base | met |

The block is about half the planned size. The plan gave every crossbar
output byte 88 candidates, but only 19 at most are reachable in link
order (design review, DR-17). The sizing parameter cannot make up the
difference, since four slots per advance is the only value at which one,
two and four lanes all carry whole slots.

The die outline at 48% starting utilization is 103.140 x 152.550 um
(15,734 um2), with a core of 98.820 x 148.230 um (run layout-base).

## Status

The block is **not signed off**. The last sign-off run on the routed
layout (with `--record`, which wrote runs/signoff.csv) passed 27 checks
and failed only on shift-mode hold, which stands in
[signoff/pending](signoff/pending) with its figures, and on the pending
row of the record, which that run made obsolete and which is now removed. The
project's own clock report misses the ls_clk insertion limit at SS. Closed
and open items:

| Item | State |
|---|---|
| RTL, model, bench (12 runs), coverage, mutants | closed |
| Equivalence, structure, crossings, gate simulation from random starts | closed |
| Floorplan, scan chains (16), taps, M7 band, grid, IR drop, DRC, LVS | closed |
| Setup in both modes, hold in func mode, at every corner | closed |
| Hold in shift mode on cross-domain paths | open, in signoff/pending; a larger repair margin made it worse (run hold100), so a shift-mode hold repair on the routed layout comes next |
| ls_clk insertion at SS (398.6 ps against 350) | open, in signoff/pending |
| Record of the sign-off figures (runs/signoff.csv) | closed |
| ECO stage on the routed database | not started |

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks beside the flow through global placement with its stage checks, the
equivalence of the placed netlist with the RTL, the early sign-off run on
the placed DEF, the floorplan check and the four-state runs, each own check
with a fault case that it must reject. A clean clone passed it in 26
minutes on this machine.

| Target | What it does |
|---|---|
| `make synth` | synthesis into build/flow/synth |
| `make place` | floorplan, pins, macros, taps, grid, scan swap and global placement |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed DEF |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make flow-all` | synthesis to GDS: place, clock tree, global and detailed routing, final |
| `make clock-report` | the project's ls_clk report at SS and FF on the final layout |
| `make check-layout` | utilization, SLVT share, taps, band and chains on the final layout |
| `make four-state` | four-state power-up and ls_clk reset runs on the RTL and the netlist |
| `make scan-shift` | a pattern through every scan chain of the routed netlist |
| `make views` | GDS, LEF, Liberty for each corner, netlist, SPEF, SDC in build/views |
| `make signoff` | the whole level from a clean checkout to GDS, then sign-off and the checks above |

`build/` may be a link to a folder elsewhere, so that CI and a release run
start empty. Nothing under it is committed.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator and KLayout, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst). Every command of those
four tools is kept in tools/.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: link format, clocks, resets, data path, floorplan and clocking |
| [doc/interface.rst](doc/interface.rst) | ports, registers, handshakes and collisions |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan and how each is covered |
| [doc/integration.rst](doc/integration.rst) | notes for the display engine top |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
