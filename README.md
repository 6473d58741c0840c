# aquamarine-dptx

aquamarine-dptx is the DisplayPort 2.1 128b/132b main-link transmitter of a
GPU display engine, built as a flat hard block in ASAP7 with a 1.0 GHz link
clock. Four display streams and a secondary packet stream enter through
two-clock SRAM FIFOs on the west edge. A slot allocator and a byte crossbar
place them into a 64-slot multi-stream transport frame, two interleaved
RS(254,250) encoders add parity, and each of four lanes scrambles, frames and
gears its bytes down to one 20-bit PHY word per cycle on the east edge.

<img src="doc/layout.png" width="300" alt="Routed layout of dptx">

The routed block (run signoff-1.0, 103.1 x 152.6 um), drawn by
scripts/layout_image.tcl without the supply grid: the macro columns on the
west beside the M7 band, the crossbar and allocator in the centre, the lane
logic on the east.

## Targets and results

Every measured figure below comes from run signoff-1.0: one `make signoff`
from a clean checkout of commit 1f5c049, which rebuilt the block to GDS
with its ECO stage and ran `signoff run signoff/dptx.toml --record` and
the project's own checks (records in [runs/](runs/)). The SRAM views are
typical only, so figures on paths through the macros are estimates.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| ls_clk setup at SS, func | slack >= 0 at 1.0 GHz | +70.5 ps, TNS 0 | sign-off slack | met |
| Hold, every mode and corner | slack >= 0 | +3.7 ps (shift, FF) | sign-off slack | met |
| Hold, func, FF | slack >= 0 | +4.8 ps | sign-off slack | met |
| Coded rate at UHBR20 | >= 77.57 Gb/s | 77.576 Gb/s | bench, `+test=workload` | met |
| Grant-to-PHY latency | <= 24 cycles | 12 cycles | bench, every run | met |
| ls_clk insertion, SS / FF | <= 350 ps | 281.2 / 167.5 ps | clock report | met |
| ls_clk skew, SS / FF | <= 80 ps | 42.8 / 23.6 ps | clock report | met |
| ls_clk flops behind a regional gate | >= 85% | 95.3% | clock report | met |
| SLVT cells | <= 25% | 0% | layout check | met |
| Starting utilization | 48% | 47.75% | floorplan check | met |
| Outline | die 103.140 x 152.550 um, height 1.5 x width | as frozen, 1.500 | floorplan check | met |
| Die area goal | 15,733 to 15,734 um2 (locked) | 15,734.007 um2 | sign-off goals | open, see below |
| Static IR drop per rail | <= 3% | 2.89% (VDD), 2.49% (VSS) | sign-off ir | met |
| Power, workload at TT | none | 90.1 mW | sign-off power | recorded |
| Routing layers | signals M2 to M7, power M8 and M9 | as limited | sign-off and layout check | met |
| DRC, LVS | clean | 0 violations, clean | sign-off | met |
| Cells (ceiling 100,000; estimate 50,000 placed) | <= 100,000 | 26,049 synthesized, 36,418 placed | synthesis, cell report | met, under the estimate |
| Coverage, lines and branches | >= 90% | 100%, 100% | sign-off coverage | met |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off mutants | met |

The specification's estimate of about 50,000 counts placed instances, so
it compares with the cell report's "placed, without fill" figure, which
takes in every logic cell, flop, clock cell, buffer, tap and tie but no
filler or decap. The block has 36,418 of them, below the estimate for two
reasons. The plan gave every crossbar output byte 88 candidates, but only
19 at most are reachable in link order (design review, DR-17), and four
slots per advance, the sizing parameter, is the only value at which one,
two and four lanes all carry whole slots. The hold buffers, which had
inflated the count to 50,542 (run layout-base, counted the same way), fell to 4,201 once
their causes were removed (runs hold-cells, clock-closure and hold-margins).

The cell report of run signoff-1.0 by class (`make cell-report`):

| Class | Instances |
|---|---|
| taps and end caps | 3,528 |
| ties | 704 |
| macros | 9 |
| clock gates (18 regional, 123 inferred, 82 clones of inferred gates) | 223 |
| clock buffers (trunk, tree, balance) | 412 |
| hold buffers | 4,201 |
| scan enable buffers | 194 |
| repair buffers | 1,552 |
| flip-flops | 6,084 |
| logic | 19,511 |
| placed, without fill | 36,418 |
| fill and decap | 40,183 |

## Status

The block is **not signed off**. The clean run of `make signoff` ended
SIGNOFF OPEN: every check passed except one locked goal, which stands in
[signoff/pending](signoff/pending). The locked goal holds the die area to at
most 15,734 um2, the rounded area of the outline that was frozen with the
RTL, while the frozen outline itself (103.140 x 152.550 um) measures
15,734.007 um2. The limit misstates the outline it was set from, so the
outline is kept as frozen and the goal is listed as open rather than the
die being trimmed to meet it. All of the project's own checks in the same
run passed. Closed and open items:

| Item | State |
|---|---|
| RTL, model, bench (12 runs), coverage, mutants | closed |
| Equivalence, structure, crossings, gate simulation from random starts | closed |
| Floorplan, frozen outline, scan chains (16), taps, M7 band, grid, IR drop, DRC, LVS | closed |
| Setup and hold in both modes at every corner, with the ECO stage | closed |
| ls_clk insertion and skew at SS and FF (clock report) | closed |
| Hand-off views, port comparison, clock reports, integration notes | closed |
| Locked die-area goal (15,734.007 against at most 15,734 um2) | open, in signoff/pending; the limit misstates the frozen outline |
| Release 1.0 (`signoff run --release`) | run, failed on the same goal only (run release-1.0) |

Weaknesses that were found and are listed rather than fixed:

- The register port can acknowledge a commit up to about 8 ns after
  ls_rst_n falls, through the synchronizer latency, and the reset then
  clears the committed copy without a reissue. The bench accepts either
  outcome in that window, and the interface description does not cover it.
- The bench gives no bound on ready returning after a lane-change restart
  (the specification gives none), and a restart's flush window lets words
  inside it go unchecked.
- Stream 1's FIFO depth is not checked by the `fifo` run, which needs that
  stream empty later.
- The one surviving mutant is equivalent (design review, section 3), so no
  test can catch it.
- The shift-mode views relate every arc to ls_clk, which makes the disp_clk
  and reg_clk ports' hold and latest output 25 to 49 ps pessimistic
  (integration notes, section 5.1).

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks (ten jobs) beside the flow through global placement (four threads)
with its stage checks, the equivalence of the placed netlist with the RTL,
the early sign-off run on the placed DEF, the floorplan check and the
four-state runs, each own check with a fault case that it must reject. A
clean clone of commit 09acdc3 passed it in 16 min 4 s on this machine, with
an empty HOME. The coverage build is now its longest step.

| Target | What it does |
|---|---|
| `make synth` | synthesis into build/flow/synth |
| `make place` | floorplan at the frozen outline, pins, macros, taps, grid, scan swap and global placement |
| `make check-floorplan` | floorplan, outline and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed DEF |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make cts`, `grt`, `route` | clock tree, global and detailed routing, each from the stage before |
| `make eco` | hold repair in both modes on the routed, extracted block, and routing of the changed nets |
| `make final` | fill, GDS and the layout picture |
| `make flow-all` | synthesis to GDS, all of the above in order |
| `make clock-report` | the project's ls_clk report by regional gate at SS and FF on the final layout |
| `make cell-report` | placed instances of the final layout by class |
| `make check-layout` | utilization, SLVT share, taps, band and chains on the final layout |
| `make four-state` | four-state power-up and ls_clk reset runs on the RTL and the netlist |
| `make scan-shift` | a pattern through every scan chain of the routed netlist |
| `make views` | GDS, LEF, Liberty for each corner and mode, netlist, SPEF, SDC for the top, clock reports, in build/views, with the port comparison |
| `make check-views-faults` | the port comparison must reject a view with four shifted arcs |
| `make signoff` | the whole level from a clean checkout to GDS, then sign-off with `--record` and every check above |

`build/` may be a link to a folder elsewhere, so that CI and a release run
start empty. Nothing under it is committed.

## Release 1.0

Release 1.0 is commit 1f5c049. A fresh clone of it passed `make signoff`
(run signoff-1.0, sign-off OPEN on the die-area goal only), and `signoff
run signoff/dptx.toml --release` then ran on the same build (run
release-1.0). The release run passed 28 checks, among them the record of
every figure, and failed only on the locked die-area goal, which a release
run cannot take as open. Release 1.0 is therefore **not signed off**: its
layout meets every check of the block, and its one open item is a locked
limit that misstates the frozen outline. An earlier candidate, commit
6243d6f, gave the same verdicts with more hold buffers (runs signoff-rc1
and release-rc1). Later commits change only documents and records.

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
