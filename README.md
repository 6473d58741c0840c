# aquamarine-dptx

aquamarine-dptx is the DisplayPort 2.1 128b/132b main-link transmitter of a
GPU display engine, built as a flat hard block in ASAP7 with a 1.0 GHz link
clock. Four display streams and a secondary packet stream enter through
two-clock SRAM FIFOs on the west edge. A slot allocator and a byte crossbar
place them into a 64-slot multi-stream transport frame, two interleaved
RS(254,250) encoders add parity, and each of four lanes scrambles, frames and
gears its bytes down to one 20-bit PHY word per cycle on the east edge.

<img src="doc/placement.png" width="300" alt="Placement of dptx by unit"> <img src="doc/layout.png" width="300" alt="Routed layout of dptx">

The block of release 1.2 (run signoff-1.2, 103.1 x 152.6 um). On the left
the placement by unit, drawn by scripts/placement_image.tcl: the two macro
columns under the grey M7 band with the stream readers in the channel
between them, the register port and slot allocator west of the band, the
crossbar, RS encoders and lanes to the east, and the ls_clk trunk in white.
On the right the routed layout without the supply grid, drawn by
scripts/layout_image.tcl.

## Targets and results

Every measured figure below comes from run signoff-1.2: one `make signoff`
from a clean checkout of commit f7cfa48, which rebuilt the block to GDS
with its ECO stage and ran `signoff run signoff/dptx.toml --record` and
the project's own checks (records in [runs/](runs/)). The SRAM views are
typical only, so figures on paths through the macros are estimates.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| ls_clk setup at SS, func | slack >= 0 at 1.0 GHz (release 1.2: >= +30 ps) | +78.0 ps, TNS 0 | sign-off slack | met |
| Hold, every mode and corner | slack >= 0 | +3.7 ps (shift, FF) | sign-off slack | met |
| Hold, func, FF | slack >= 0 | +4.6 ps | sign-off slack | met |
| Coded rate at UHBR20 | >= 77.57 Gb/s | 77.576 Gb/s | bench, `+test=workload` | met |
| Grant-to-PHY latency | <= 24 cycles | 12 cycles | bench, every run | met |
| ls_clk insertion, SS / FF | <= 350 ps | 267.8 / 166.9 ps | clock report | met |
| ls_clk skew, SS / FF | <= 80 ps | 32.8 / 26.3 ps | clock report | met |
| ls_clk flops behind a regional gate | >= 85% | 94.2% | clock report | met |
| SLVT cells | <= 25% | 0% | layout check | met |
| Starting utilization | 48% | 47.72% | floorplan check | met |
| Outline | die 103.140 x 152.550 um, height 1.5 x width | as frozen, 1.500 | floorplan check | met |
| Die area goal | 15,733 to 15,735 um2 (locked) | 15,734.007 um2 | sign-off goals | met |
| Pins | as released in 1.0, placed from the list | 786 pins, 802 shapes as in release 1.0 | pin check | met |
| Static IR drop per rail | <= 3% (aim: 2.4%) | 1.91% (VDD), 1.65% (VSS) | sign-off ir | met |
| Power, workload at TT | none | 90.1 mW | sign-off power | recorded |
| Routing layers | signals M2 to M7, power M8 and M9 | as limited | sign-off and layout check | met |
| DRC, LVS | clean | 0 violations, clean | sign-off | met |
| Cells (ceiling 100,000; estimate 50,000 placed) | <= 100,000 | 26,132 synthesized, 35,488 placed | synthesis, cell report | met, under the estimate |
| Coverage, lines and branches | >= 90% | 100%, 100% | sign-off coverage | met |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off mutants | met |

The specification's estimate of about 50,000 counts placed instances, so
it compares with the cell report's "placed, without fill" figure, which
takes in every logic cell, flop, clock cell, buffer, tap and tie but no
filler or decap. The block has 35,488 of them, below the estimate for two
reasons. The plan gave every crossbar output byte 88 candidates, but only
19 at most are reachable in link order (design review, DR-17), and four
slots per advance, the sizing parameter, is the only value at which one,
two and four lanes all carry whole slots. The hold buffers, which had
inflated the count to 50,542 (run layout-base, counted the same way), fell
to 4,082 once their causes were removed (runs hold-cells, clock-closure
and hold-margins), and to 3,710 in release 1.2.

The cell report of run signoff-1.2 by class (`make cell-report`) is given
below.

| Class | Instances |
|---|---|
| taps and end caps | 3,528 |
| ties (one on each macro's write mask) | 9 |
| macros | 9 |
| clock gates (17 regional, 123 inferred, 80 clones of inferred gates) | 220 |
| clock buffers (trunk, tree, balance) | 417 |
| hold buffers | 3,710 |
| scan enable buffers | 297 |
| repair buffers (740 of them at the ports) | 1,647 |
| flip-flops | 6,079 |
| logic | 19,572 |
| placed, without fill | 35,488 |
| fill and decap | 40,675 |

### Release 1.2 against release 1.1

Release 1.2 removes the cells that the census of release 1.1 (record
census-1.1) found without a need: the 123 tie cells without a load, 567
of the 576 write-mask ties (one is left on each macro), the five
flip-flops with constant data and the clock gate that one of them held
open, and 509 hold pads that routing had made unneeded (records
r12-trials and signoff-1.2). The pins are placed from the released list.
The repairs now keep 20 ps of setup in hand, because at 0 ps they had
traded the LVT gates of release 1.1's worst path for RVT (record
setup-path), and that added 174 setup buffers and cost some leakage. The
table below compares the two releases, each figure from the named run.

| Figure | Release 1.1 (signoff-1.1, census-1.1) | Release 1.2 (signoff-1.2) |
|---|---|---|
| placed cells without fill (cell report) | 36,267 | 35,488 |
| logic, with cones rebuilt by setup repair (census) | 19,489 | 19,540 |
| flip-flops | 6,084 | 6,079 |
| clock gates, regional and inferred | 221 | 220 |
| clock tree, trunk and balance buffers | 389 | 417 |
| hold buffers (census) | 4,082 | 3,710 |
| hold floor: endpoints short of hold plus 5 ps at FF without pads, their need | 3,396, 77.6 ns | 3,372, 81.4 ns |
| hold pads certainly above that floor | 201 | 116 |
| port buffers | 740 | 740 |
| repair buffers for slew / setup / from timing-driven placement | 23 / 37 / 649 | 31 / 211 / 665 |
| scan_en tree and scan port buffers | 312 | 329 |
| ties | 704 | 9 |
| standard-cell area, census (sign-off) | 5,103.8 um2 (5,000.9) | 5,067.9 um2 (4,965.1) |
| leakage of the standard cells at TT / SS (census) | 7.9 / 89.2 uW | 9.3 / 101.8 uW |
| workload power at TT, all / standard cells (sign-off, census) | 90.09 / 9.79 mW | 90.09 / 9.79 mW |
| setup, func, SS / TT / FF | +37.7 / +277.9 / +332.3 ps | +78.0 / +261.6 / +321.2 ps |
| hold, func, SS / TT / FF | +43.2 / +20.4 / +4.7 ps | +44.9 / +18.6 / +4.6 ps |
| setup, shift, SS | +908.0 ps | +906.1 ps |
| hold, shift, SS / TT / FF | +31.4 / +15.6 / +3.6 ps | +33.0 / +16.1 / +3.7 ps |
| ls_clk insertion SS / FF (clock report) | 268.9 / 159.8 ps | 267.8 / 166.9 ps |
| ls_clk skew SS / FF | 45.4 / 27.9 ps | 32.8 / 26.3 ps |
| gated share of the ls_clk flops | 95.3% | 94.2% |
| static drop VDD / VSS | 1.91% / 1.60% | 1.91% / 1.65% |
| wire length (sign-off) | 228,698 um | 229,075 um |
| pins | 786 pins, 802 shapes | as release 1.1, placed from the list |
| abstract (`make compare-lef`) | block shapes as obstructions | fixed obstructions covering all of 1.1's; pins equal |

The worst setup path of release 1.2 at SS is the carry of the 32-bit
frame counter in the slot allocator (+78.0 ps, record signoff-1.2), a
ripple of 22 LVT gates whose capture clock arrives 38 ps before the launch
clock. Release 1.1's worst path, the carry of stream 3's underrun counter,
had lost 77 ps against release 1.0 when the repairs traded eight of its
LVT gates for RVT (record setup-path).

The leakage of the standard cells rose by 1.4 uW at TT, because the
repairs now give more gates LVT to hold the setup margin; the macros add
1,160 uW in both releases. The workload power did not change within
0.01 mW. Repair buffers that no violation needs were measured on the
release 1.2 layout, where 193 could go on placement estimates (record
repair-need), but three attempts to take them out of the routed block
broke setup, hold or slew (record repair-trials).

Release 1.2 keeps the grid of release 1.1 unchanged. The static drop of
release 1.1 is 1.91% on VDD and 1.60% on VSS, against 2.89% and 2.49% in
release 1.0, and that of release 1.2 is 1.91% and 1.65%. The drop map of VDD on M5 (below, left release 1.0, right release 1.1,
each on its own colour scale) shows the loss across the M7 band, where no
stack can join the M6 straps to M8. Release 1.1 widened the M6 straps from
0.288 to 0.416 um and set a pair of M7 straps beside each band edge, which
feed every M6 strap there from M8 (record ir-grid). With 7.5 mW for each
macro in place of the specification's 5 mW, the project's own analysis
(`make ir-map IR_MACRO_MW=7.5`, not a sign-off figure) gave 2.43% on VDD
and 2.01% on VSS on the layout of release 1.1.

<img src="doc/ir_drop_1.0.png" width="260" alt="Static drop of VDD on M5, release 1.0"> <img src="doc/ir_drop.png" width="260" alt="Static drop of VDD on M5, release 1.1">

## Status

Release 1.2 is **signed off**. The clean run of `make signoff` (run
signoff-1.2) ended SIGNOFF PASS with every project check passing, and
`signoff run signoff/dptx.toml --release` on the same build (run
release-1.2) passed its release bars. Releases 1.1 and 1.0 are signed off
as well (runs signoff-1.1, release-1.1, signoff-1.0-final and
release-1.0-final). No item is pending.

| Item | State |
|---|---|
| RTL, model, bench (locked), coverage, mutants | closed |
| Equivalence, structure, crossings, gate simulation from random starts | closed |
| Floorplan, frozen outline, pins placed from the released list, scan chains (16), taps, M7 band | closed |
| Supply grid and static drop, with the aim of 2.4% a rail | closed (1.91% VDD, 1.65% VSS) |
| DRC, LVS | closed |
| Setup (aim of release 1.2: +30 ps at SS) and hold in both modes at every corner, with the ECO stage | closed (+78.0 ps, +3.7 ps) |
| ls_clk insertion and skew at SS and FF (clock report) | closed |
| Hand-off views, port comparison, clock reports, abstract against release 1.1, integration notes | closed |
| Census of the cells, hold floor (records census-1.1, signoff-1.2) | closed |
| Ties without a need, constant flip-flops | closed (9 ties left, one a macro; 0 constant flip-flops) |
| Hold pads above the floor | 509 taken out by the ECO stage; 116 of 3,710 still reach only endpoints that meet hold without pads |
| Repair buffers above the floor | open: 193 found unneeded on estimates (record repair-need); three attempts to take them out of the routed block failed on setup, hold or slew (record repair-trials), so release 1.2 keeps its 1,647 |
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
  and reg_clk ports' hold and latest output 48.2 to 48.8 ps pessimistic at
  SS and 25.3 to 25.6 ps at FF (integration notes, section 5.1, measured
  again on the layout of run signoff-1.2).
- The repair buffers were not brought to their floor. The repair-need run
  found 193 of them unneeded on placement estimates, and 355 inverters
  named as repair cells were not measured. Three attempts to take repair
  buffers out of the routed block (record repair-trials) failed, since a
  removed buffer hands its load to the driver and the ECO stage repairs no
  setup. The best figure is release 1.2's 1,647 (740 at the ports). The
  20 ps setup margin adds 174 setup buffers over release 1.1, which the
  margin justifies.
- The hold floor rests on placement estimates corrected per endpoint; the
  need of 1,593 endpoints in release 1.1 lay within one spread of that
  correction's error (record census-1.1).
- The scan chains are stitched by location, so their lengths changed from
  release 1.1 (integration notes, section 6), and the mean clock arrivals
  at the port registers moved by up to 10.1 ps (section 3).
- Release 1.1's worst setup path lost 76.9 ps against release 1.0 when
  the repairs traded eight of its LVT gates for RVT (record setup-path);
  why the grid change altered the placement improvement step that started
  the divergence was not found.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks (ten jobs) beside the flow through global placement (four threads)
with its stage checks, the equivalence of the placed netlist with the RTL,
the early sign-off run on the placed DEF, the floorplan check and the
four-state runs and the pin check against release 1.0, each own check with
a fault case that it must reject. The pins are placed from the released
list (doc/pins.txt), and the pin check holds the placed design to it. A
clean clone of commit 8ccd4d4 passed it in 6 min 0 s on this machine,
with an empty HOME. Commit 6471f53 had taken 23 min 12 s, most of it in
compiling the testbench for coverage, until the testbench ran each test
in a process of its own (run bench-split).

| Target | What it does |
|---|---|
| `make synth` | synthesis into build/flow/synth |
| `make place` | floorplan at the frozen outline, pins at their released shapes (doc/pins.txt), macros, taps, grid, scan swap and global placement |
| `make check-floorplan` | floorplan, outline and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed DEF |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make cts`, `grt`, `route` | clock tree, global and detailed routing, each from the stage before |
| `make eco` | on the routed, extracted block: removal of hold pads that routing left without a need, hold repair in both modes, one tie cell for each macro's write mask, and routing of the changed nets |
| `make final` | fill, GDS, the layout picture and the placement picture by unit |
| `make flow-all` | synthesis to GDS, all of the above in order |
| `make clock-report` | the project's ls_clk report by regional gate at SS and FF on the final layout |
| `make cell-report` | placed instances of the final layout by class, and the tie cells by the pins they drive |
| `make ir-map` | each rail's static drop on the final layout from the last sign-off run's power, heat maps by layer, the share of each grid stage and a picture; `PDN_TRIAL=file` tries another grid in memory, `IR_MACRO_MW` sets the macro power |
| `make check-pins` | every pin shape against the list of release 1.0 (doc/pins.txt) |
| `make census`, `census-faults` | cells of the final layout by class and cause, with area, leakage at TT and SS and workload power; the fault case must fail |
| `make hold-floor` | endpoints that would miss hold plus 5 ps at FF without any hold pad, and the pads above that floor |
| `make compare-lef LEF_REFERENCE=file`, `compare-lef-faults` | the hand-off abstract against an earlier one (equal pins, nothing open that the earlier one obstructs); the fault case must fail |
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
| 1.2 | f7cfa48 | signoff-1.2 (`make signoff`), release-1.2 (`--release`) | signed off |
| 1.1 | 02b7b06 | signoff-1.1 (`make signoff`), release-1.1 (`--release`) | signed off |
| 1.0 | 53c8ec9 | signoff-1.0-final (`make signoff`), release-1.0-final (`--release`) | signed off |

Release 1.2 recovers area at the frozen outline: it places the pins from
the released list, removes the five flip-flops with constant data and
lane 0's always-open gear gate from the RTL, the ties without a need and
the hold pads that routing made unneeded, keeps 20 ps of setup in hand in
the repairs, and writes the abstract with fixed obstructions. Its pins,
outline, band, grid and macro places are those of release 1.1. Release
1.1 changed the supply grid (specification, section 5.4) and the interface
description and bench for a commit that meets ls_rst_n. Release 1.0's
layout equals that of run signoff-1.0 on commit 1f5c049, whose
`--release` run (run release-1.0) failed on the locked die-area goal
alone, since the lock then allowed at most 15,734 um2 for an outline of
15,734.007 um2. Commits after f7cfa48 change only documents, records,
checks that do not enter the layout, and a trial option of the ECO stage
(`ECO_REPAIR_LIST`) that is off by default; with it off the ECO stage gave
a final DEF equal to release 1.2's.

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
