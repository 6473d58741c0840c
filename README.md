# aquamarine-dptx

aquamarine-dptx is the DisplayPort 2.1 128b/132b main-link transmitter of a
GPU display engine, built as a flat hard block in ASAP7 with a 1.0 GHz link
clock. Four display streams and a secondary packet stream enter through
two-clock SRAM FIFOs on the west edge. A slot allocator and a byte crossbar
place them into a 64-slot multi-stream transport frame, two interleaved
RS(254,250) encoders add parity, and each of four lanes scrambles, frames and
gears its bytes down to one 20-bit PHY word per cycle on the east edge.

<img src="doc/placement.png" width="300" alt="Placement of dptx by unit"> <img src="doc/layout.png" width="300" alt="Routed layout of dptx">

The block of release 1.1 (run signoff-1.1, 103.1 x 152.6 um). On the left
the placement by unit, drawn by scripts/placement_image.tcl: the two macro
columns under the grey M7 band with the stream readers in the channel
between them, the register port and slot allocator west of the band, the
crossbar, RS encoders and lanes to the east, and the ls_clk trunk in white.
On the right the routed layout without the supply grid, drawn by
scripts/layout_image.tcl.

## Targets and results

Every measured figure below comes from run signoff-1.1: one `make signoff`
from a clean checkout of commit 02b7b06, which rebuilt the block to GDS
with its ECO stage and ran `signoff run signoff/dptx.toml --record` and
the project's own checks (records in [runs/](runs/)). The SRAM views are
typical only, so figures on paths through the macros are estimates.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| ls_clk setup at SS, func | slack >= 0 at 1.0 GHz | +37.7 ps, TNS 0 | sign-off slack | met |
| Hold, every mode and corner | slack >= 0 | +3.6 ps (shift, FF) | sign-off slack | met |
| Hold, func, FF | slack >= 0 | +4.7 ps | sign-off slack | met |
| Coded rate at UHBR20 | >= 77.57 Gb/s | 77.576 Gb/s | bench, `+test=workload` | met |
| Grant-to-PHY latency | <= 24 cycles | 12 cycles | bench, every run | met |
| ls_clk insertion, SS / FF | <= 350 ps | 268.9 / 159.8 ps | clock report | met |
| ls_clk skew, SS / FF | <= 80 ps | 45.4 / 27.9 ps | clock report | met |
| ls_clk flops behind a regional gate | >= 85% | 95.3% | clock report | met |
| SLVT cells | <= 25% | 0% | layout check | met |
| Starting utilization | 48% | 47.75% | floorplan check | met |
| Outline | die 103.140 x 152.550 um, height 1.5 x width | as frozen, 1.500 | floorplan check | met |
| Die area goal | 15,733 to 15,735 um2 (locked) | 15,734.007 um2 | sign-off goals | met |
| Pins | as released in 1.0 | 786 pins, 802 shapes as in release 1.0 | pin check | met |
| Static IR drop per rail | <= 3% (aim of release 1.1: 2.4%) | 1.91% (VDD), 1.60% (VSS) | sign-off ir | met |
| Power, workload at TT | none | 90.1 mW | sign-off power | recorded |
| Routing layers | signals M2 to M7, power M8 and M9 | as limited | sign-off and layout check | met |
| DRC, LVS | clean | 0 violations, clean | sign-off | met |
| Cells (ceiling 100,000; estimate 50,000 placed) | <= 100,000 | 26,049 synthesized, 36,267 placed | synthesis, cell report | met, under the estimate |
| Coverage, lines and branches | >= 90% | 100%, 100% | sign-off coverage | met |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off mutants | met |

The specification's estimate of about 50,000 counts placed instances, so
it compares with the cell report's "placed, without fill" figure, which
takes in every logic cell, flop, clock cell, buffer, tap and tie but no
filler or decap. The block has 36,267 of them, below the estimate for two
reasons. The plan gave every crossbar output byte 88 candidates, but only
19 at most are reachable in link order (design review, DR-17), and four
slots per advance, the sizing parameter, is the only value at which one,
two and four lanes all carry whole slots. The hold buffers, which had
inflated the count to 50,542 (run layout-base, counted the same way), fell
to 4,082 once their causes were removed (runs hold-cells, clock-closure
and hold-margins).

The cell report of run signoff-1.1 by class (`make cell-report`) is given
below.

| Class | Instances |
|---|---|
| taps and end caps | 3,528 |
| ties | 704 |
| macros | 9 |
| clock gates (18 regional, 123 inferred, 80 clones of inferred gates) | 221 |
| clock buffers (trunk, tree, balance) | 389 |
| hold buffers | 4,082 |
| scan enable buffers | 280 |
| repair buffers | 1,449 |
| flip-flops | 6,084 |
| logic | 19,521 |
| placed, without fill | 36,267 |
| fill and decap | 39,754 |

The 704 ties are explained in the record of run signoff-1.0-final. 576 of
them hold the write masks of the nine register files at 1, one per pin as
the flow's tie repair places them; one cell for each macro would serve and
save 567 cells. 123 were left without a load when scan insertion moved the
inferred clock gates' test enable to scan_en. Removing those moved the
pins (run signoff-1.1-rc1), so they stay in release 1.1. Both are listed
as area to recover.

The static drop of release 1.1 is 1.91% on VDD and 1.60% on VSS, against
2.89% and 2.49% in release 1.0. The drop map of VDD on M5 (below, left release 1.0, right release 1.1,
each on its own colour scale) shows the loss across the M7 band, where no
stack can join the M6 straps to M8. Release 1.1 widened the M6 straps from
0.288 to 0.416 um and set a pair of M7 straps beside each band edge, which
feed every M6 strap there from M8 (record ir-grid). With 7.5 mW for each
macro in place of the specification's 5 mW, the project's own analysis
(`make ir-map IR_MACRO_MW=7.5`, not a sign-off figure) gives 2.43% on VDD
and 2.01% on VSS.

<img src="doc/ir_drop_1.0.png" width="260" alt="Static drop of VDD on M5, release 1.0"> <img src="doc/ir_drop.png" width="260" alt="Static drop of VDD on M5, release 1.1">

## Status

Release 1.1 is **signed off**. The clean run of `make signoff` (run
signoff-1.1) ended SIGNOFF PASS with every project check passing, and
`signoff run signoff/dptx.toml --release` on the same build (run
release-1.1) passed its release bars. Release 1.0 is signed off as well
(runs signoff-1.0-final and release-1.0-final). No item is pending.

| Item | State |
|---|---|
| RTL, model, bench (12 runs), coverage, mutants | closed |
| Equivalence, structure, crossings, gate simulation from random starts | closed |
| Floorplan, frozen outline, released pins, scan chains (16), taps, M7 band | closed |
| Supply grid and static drop, with the aim of 2.4% a rail | closed (1.91% VDD, 1.60% VSS) |
| DRC, LVS | closed |
| Setup and hold in both modes at every corner, with the ECO stage | closed |
| ls_clk insertion and skew at SS and FF (clock report) | closed |
| Hand-off views, port comparison, clock reports, integration notes | closed |
| Register commit meeting ls_rst_n, ready after a lane-count restart | specified (interface description, section 3.3) and checked in every bench run |

Weaknesses that were found and are listed rather than fixed:

- A commit acknowledged within 3 ls_clk plus 2 reg_clk cycles (11 ns) of
  the fall of ls_rst_n is lost, and software must commit again after the
  reset when it cannot order the two. The window is 1 ns shorter than the
  specification's minimum ls_rst_n pulse of 12 ns, so the rule that a
  commit acknowledged after ls_rst_n rose is in effect holds only while
  that minimum holds.
- A restart's flush window lets words inside it go unchecked, and stream
  1's FIFO depth is not checked by the `fifo` run, which needs that stream
  empty later.
- The one surviving mutant is equivalent (design review, section 3), so no
  test can catch it.
- The shift-mode views relate every arc to ls_clk, which makes the disp_clk
  and reg_clk ports' hold and latest output 25 to 49 ps pessimistic
  (integration notes, section 5.1, measured on run layout-base only).
- Area to recover in a later release: 567 tie cells on the write masks,
  123 tie cells without a load, and five flip-flops whose data input is
  constant (record signoff-1.0-final).
- The worst setup slack fell from +70.5 ps in release 1.0 to +37.7 ps in
  release 1.1, on a different path: the carry chain of stream 3's 32-bit
  underrun counter in the slot allocator. Each candidate grid moved the
  worst path (records ir-grid and signoff-1.1-rc1), and the cause was not
  analysed further.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks (ten jobs) beside the flow through global placement (four threads)
with its stage checks, the equivalence of the placed netlist with the RTL,
the early sign-off run on the placed DEF, the floorplan check and the
four-state runs and the pin check against release 1.0, each own check with
a fault case that it must reject. A clean clone of commit 0eee538 passed it in 5 min
52 s on this machine, with an empty HOME. Commit 6471f53 had taken 23 min 12
s, most of it in compiling the testbench for coverage, until the testbench
ran each test in a process of its own (run bench-split).

| Target | What it does |
|---|---|
| `make synth` | synthesis into build/flow/synth |
| `make place` | floorplan at the frozen outline, pins, macros, taps, grid, scan swap and global placement |
| `make check-floorplan` | floorplan, outline and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed DEF |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make cts`, `grt`, `route` | clock tree, global and detailed routing, each from the stage before |
| `make eco` | hold repair in both modes on the routed, extracted block, and routing of the changed nets |
| `make final` | fill, GDS, the layout picture and the placement picture by unit |
| `make flow-all` | synthesis to GDS, all of the above in order |
| `make clock-report` | the project's ls_clk report by regional gate at SS and FF on the final layout |
| `make cell-report` | placed instances of the final layout by class, and the tie cells by the pins they drive |
| `make ir-map` | each rail's static drop on the final layout from the last sign-off run's power, heat maps by layer, the share of each grid stage and a picture; `PDN_TRIAL=file` tries another grid in memory, `IR_MACRO_MW` sets the macro power |
| `make check-pins` | every pin shape against the list of release 1.0 (doc/pins.txt) |
| `make readme-image`, `readme-placement-image`, `readme-ir-image` | the README's pictures in doc/ |
| `make check-layout` | utilization, SLVT share, taps, band and chains on the final layout |
| `make four-state` | four-state power-up and ls_clk reset runs on the RTL and the netlist |
| `make scan-shift` | a pattern through every scan chain of the routed netlist |
| `make views` | GDS, LEF, Liberty for each corner and mode, netlist, SPEF, SDC for the top, clock reports, in build/views, with the port comparison |
| `make check-views-faults` | the port comparison must reject a view with four shifted arcs |
| `make signoff` | the whole level from a clean checkout to GDS, then sign-off with `--record` and every check above |

`build/` may be a link to a folder elsewhere, so that CI and a release run
start empty. Nothing under it is committed.

## Releases

| Release | Commit | Runs | Verdict |
|---|---|---|---|
| 1.1 | 02b7b06 | signoff-1.1 (`make signoff`), release-1.1 (`--release`) | signed off |
| 1.0 | 53c8ec9 | signoff-1.0-final (`make signoff`), release-1.0-final (`--release`) | signed off |

Release 1.1 changes the supply grid (specification, section 5.4) and the
interface description and bench for a commit that meets ls_rst_n; its
RTL, outline, pins, band and M8 and M9 straps are those of release 1.0.
Release 1.0's layout equals that of run signoff-1.0 on commit 1f5c049,
whose `--release` run (run release-1.0) failed on the locked die-area
goal alone, since the lock then allowed at most 15,734 um2 for an outline
of 15,734.007 um2. The lock now allows 15,733 to 15,735 um2, and the
records of those earlier runs stay as they were. Commits after 02b7b06
change only documents, records and checks that do not enter the layout,
among them the testbench's split into one process per test, which gave
the same runs in a fifth of the compile time (run bench-split).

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
