# aquamarine-dptx

aquamarine-dptx is the DisplayPort 2.1 128b/132b main-link transmitter of a
GPU display engine, built as a flat hard block in ASAP7 with a 1.0 GHz link
clock. Four display streams and a secondary packet stream enter through
two-clock SRAM FIFOs on the west edge. A slot allocator and a byte crossbar
place them into a 64-slot multi-stream transport frame, two interleaved
RS(254,250) encoders add parity, and each of four lanes scrambles, frames and
gears its bytes down to one 20-bit PHY word per cycle on the east edge.

<img src="doc/placement.png" width="300" alt="Placement of dptx by unit"> <img src="doc/layout.png" width="300" alt="Routed layout of dptx">

The block of release 1.3 (run signoff-1.3, 103.1 x 152.6 um). On the left
the placement by unit, drawn by scripts/placement_image.tcl: the two macro
columns under the grey M7 band with the stream readers in the channel
between them, the register port and slot allocator west of the band, the
crossbar, RS encoders and lanes to the east, and the ls_clk trunk in white;
the picture does not mark the 46 spare cell clusters, whose sites
flow/spare_sites.txt lists. On the right the
routed layout without the supply grid, drawn by scripts/layout_image.tcl.

## Targets and results

Every measured figure below comes from run signoff-1.3: one `make signoff`
from a clean checkout of commit ac2a47c, which rebuilt the block to GDS
with its ECO stage, wrote the views and the hand-off folder, and ran
`signoff run signoff/dptx.toml --record` and the project's own checks
(records in [runs/](runs/)). The SRAM views are typical only, so figures
on paths through the macros are estimates.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| ls_clk setup at SS, func | slack >= 0 at 1.0 GHz (release 1.3: >= +30 ps) | +59.1 ps, TNS 0 | sign-off slack | met |
| Hold, every mode and corner | slack >= 0 | +3.1 ps (shift, FF) | sign-off slack | met |
| Hold, func, FF | slack >= 0 | +3.1 ps | sign-off slack | met |
| Coded rate at UHBR20 | >= 77.57 Gb/s | 77.576 Gb/s | bench, `+test=workload` | met |
| Grant-to-PHY latency | <= 24 cycles | 12 cycles | bench, every run | met |
| ls_clk insertion, SS / FF | <= 350 ps | 271.2 / 168.3 ps | clock report | met |
| ls_clk skew, SS / FF | <= 80 ps | 34.0 / 24.1 ps | clock report | met |
| ls_clk flops behind a regional gate | >= 85% | 94.2% | clock report | met |
| SLVT cells | <= 25% | 0% | layout check | met |
| Starting utilization | 48% | 48.09% with the spare cells | floorplan check | met |
| Outline | die 103.140 x 152.550 um, height 1.5 x width | as frozen, 1.500 | floorplan check | met |
| Die area goal | 15,733 to 15,735 um2 (locked) | 15,734.007 um2 | sign-off goals | met |
| Pins | as released in 1.0, placed from the list | 786 pins, 802 shapes as in release 1.0 | pin check | met |
| Abstract against release 1.2 | pins equal (`make compare-lef`) | equal but for the writer's stamp line | compare-lef, diff | met |
| Static IR drop per rail | <= 3% (aim: 2.4%) | 1.91% (VDD), 1.61% (VSS) | sign-off ir | met |
| Power, workload at TT | none | 89.97 mW | sign-off power | recorded |
| Routing layers | signals M2 to M7, power M8 and M9 | as limited | sign-off and layout check | met |
| DRC, LVS | clean | 0 violations, clean | sign-off | met |
| Cells (ceiling 100,000; estimate 50,000 placed) | <= 100,000 | 26,132 synthesized, 36,105 placed (460 of them spares) | synthesis, cell report | met, under the estimate |
| Spare cells | about 400, about 1.5% of logic and flip-flops | 460 in 46 clusters, 1.6% | cell report | met |
| Spare reach | <= 15 um from any cell outside the macros | 14.32 um to the nearest spare, 15.30 um to a whole set | `make spare-reach` | met for the nearest spare; a whole set misses by 0.30 um at a few stream reader cells |
| Hand-off views rebuilt | equal to handoff/ | 13 of 13 | sign-off rebuilt | met |
| Hand-off checks' faults | each caught | 3 of 3 | sign-off faults | met |
| Metal-only ECO rehearsal | frozen base layers, pins, outline | passed, 0 changes; power and drop not measured (bench) | record eco-rehearsal | met |
| Coverage, lines and branches | >= 90% | 100%, 100% | sign-off coverage | met |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off mutants | met |

The specification's estimate of about 50,000 counts placed instances, so
it compares with the cell report's "placed, without fill" figure, which
takes in every logic cell, flop, clock cell, buffer, tap, tie and spare
but no filler or decap. The block has 36,105 of them, 35,645 without the
spares, below the estimate for two reasons. The plan gave every crossbar
output byte 88 candidates, but only 19 at most are reachable in link order
(design review, DR-17), and four slots per advance, the sizing parameter,
is the only value at which one, two and four lanes all carry whole slots.
The hold buffers, which had inflated the count to 50,542 (run layout-base,
counted the same way), fell to 4,082 once their causes were removed (runs
hold-cells, clock-closure and hold-margins), and to 3,769 in release 1.3.

The cell report of run signoff-1.3 by class (`make cell-report`) is given
below.

| Class | Instances |
|---|---|
| spare cells (46 clusters, their ties included) | 460 |
| taps and end caps | 3,528 |
| ties (one on each macro's write mask) | 9 |
| macros | 9 |
| clock gates (17 regional, 123 inferred, 81 clones of inferred gates) | 221 |
| clock buffers (trunk, tree, balance) | 348 |
| hold buffers | 3,769 |
| scan enable buffers | 295 |
| repair buffers (740 of them at the ports) | 1,570 |
| flip-flops | 6,079 |
| logic | 19,817 |
| placed, without fill | 36,105 |
| fill and decap | 40,144 |

### Release 1.3 against release 1.2

Release 1.3 adds 460 spare cells in 46 clusters to the base layers, by the
rule of the specification, section 5.5, and commits the hand-off views in
handoff/ under sign-off's rebuilt check. Its RTL, netlist, pins, outline,
band, grid and macro places are those of release 1.2 (the die area, row
count, macro placements and special nets of the two final DEFs compare
equal). The spare clusters are obstacles to the placer, so the placement,
the tree and the repairs came out differently. The table below compares
the two releases, each figure from the named run.

| Figure | Release 1.2 (signoff-1.2) | Release 1.3 (signoff-1.3) |
|---|---|---|
| placed cells without fill (cell report) | 35,488 | 36,105 (35,645 without spares) |
| spare cells, their 46 ties included (census) | none | 460, 53.65 um2 |
| logic, with cones rebuilt by setup repair (census) | 19,540 (387 rebuilt) | 19,785 (135 rebuilt) |
| flip-flops | 6,079 | 6,079 |
| clock gates, regional and inferred | 220 | 221 |
| clock tree, trunk and balance buffers | 417 | 348 |
| hold buffers (census) | 3,710 | 3,769 |
| hold floor: endpoints short of hold plus 5 ps at FF without pads, their need | 3,372, 81.4 ns | 3,395, 79.7 ns |
| hold pads certainly above that floor | 116 | 124 |
| port buffers | 740 | 740 |
| repair buffers for slew / setup / from timing-driven placement | 31 / 211 / 665 | 27 / 169 / 634 |
| scan_en tree and scan port buffers | 329 | 327 |
| ties, other than the spares' | 9 | 9 |
| standard-cell area, census (sign-off) | 5,067.9 um2 (4,965.1) | 5,115.4 um2 (5,012.6) |
| utilization: cells, taps and macros over the core (sign-off) | 51.54% | 51.86%, 51.49% without the spares |
| leakage of the standard cells at TT / SS (census) | 9.3 / 101.8 uW | 8.6 / 94.7 uW |
| leakage of the spare cells at TT / SS (census) | none | 0.05 / 0.60 uW |
| workload power at TT, all / standard cells (sign-off, census) | 90.09 / 9.79 mW | 89.97 / 9.66 mW |
| setup, func, SS / TT / FF | +78.0 / +261.6 / +321.2 ps | +59.1 / +285.5 / +334.1 ps |
| hold, func, SS / TT / FF | +44.9 / +18.6 / +4.6 ps | +44.2 / +20.0 / +3.1 ps |
| setup, shift, SS / TT / FF | +906.1 / +939.9 / +956.2 ps | +906.0 / +939.4 / +957.4 ps |
| hold, shift, SS / TT / FF | +33.0 / +16.1 / +3.7 ps | +26.9 / +11.2 / +3.1 ps |
| ls_clk insertion SS / FF (clock report) | 267.8 / 166.9 ps | 271.2 / 168.3 ps |
| ls_clk skew SS / FF | 32.8 / 26.3 ps | 34.0 / 24.1 ps |
| gated share of the ls_clk flops | 94.2% | 94.2% |
| static drop VDD / VSS | 1.91% / 1.65% | 1.91% / 1.61% |
| wire length (sign-off) | 229,075 um | 229,716 um |
| abstract (`make compare-lef`) | fixed obstructions | equal to release 1.2's |

The worst setup path of release 1.3 at SS runs in the slot allocator from
`remaining[13]` to `source_count[7]` (+59.1 ps, records spare-cells and
signoff-1.3): 26 cells, five of them full adders of a carry chain, all on
u_gate_alloc's branch. Release 1.2's worst path was the carry of the
frame counter in the same unit (+78.0 ps). Both are arithmetic chains of
the allocator; with the spare clusters as obstacles its placement came
out otherwise, and this chain has 19 ps less than release 1.2's worst,
still above the 30 ps that the release keeps.

The standard cells' leakage fell by 0.8 uW at TT, as setup repair rebuilt
135 cones in place of 387; the spare cells add 0.05 uW at TT and 0.60 uW
at SS. The macros add 1,160 uW in both releases.

### Spare cells

The rule is the specification's, section 5.5. Each of the 46 clusters
holds one set of nine spare cells of the kinds that the design's own logic
uses most, all RVT: the scan flip-flop SDFHx1 (every register of the
design is one), two INVx1, BUFx2, NAND2x1, NOR2x1, AOI22x1, AO32x1 (the
design's most used gate) and XOR2x2, and a TIELOx1 that ties all 22
inputs of the cluster, the flip-flop's clock, data, scan enable and scan
input included. The spare flip-flops stay out of the scan chains and off
every clock tree, so they do not count in the gated share.
scripts/spare_plan.py chose the sites from release 1.2's global placement,
each in turn where the most cells not yet served lie within 12 um, so that
they follow the logic's density west of, under and east of the M7 band
and none lies on a macro or within 3 um of one. flow/spare_cells.tcl
places the clusters FIXED before global placement and marks cells and tie
nets do-not-touch, so that no repair sizes, buffers or removes them.

The reach on the release layout (`make spare-reach`, run signoff-1.3):

| Unit | Cells | Nearest spare (um) | Whole set (um) |
|---|---|---|---|
| stream readers | 6,123 | 14.32 | 15.30 |
| packet reader | 862 | 11.91 | 12.73 |
| slot allocator | 4,689 | 11.60 | 12.52 |
| crossbar stages | 3,702 | 11.58 | 12.33 |
| RS encoders | 5,300 | 11.62 | 12.41 |
| lanes | 2,919 | 12.24 | 13.19 |
| FIFO control | 5,542 | 12.71 | 13.58 |
| register port | 2,676 | 11.37 | 12.17 |
| advance control | 266 | 12.08 | 13.03 |
| resets and gates | 17 | 12.13 | 13.06 |

Nearest is the largest distance from a cell of the unit to the nearest
spare cell, whole set the largest distance within which one whole set of
the mix lies. Within 15 um of the stream reader cell farthest from a whole
set lie an AO32, a flip-flop, an inverter, a NAND2 and a NOR2.

### Metal-only ECO, rehearsed

`make eco-metal` (flow/eco.mk, flow/eco_metal.tcl) makes a functional
change on the spares of a routed release without adding, moving or
removing any instance: it reads the routed database and the changed RTL's
netlist, maps each gate of a gate-level patch onto the nearest free spare
of its kind, disconnects the old connections, reroutes only the touched
nets, extracts, and times both modes at the slow and fast corners. The
rehearsal took a deliberate trial change (tests/eco/trial.patch, not a
fix, kept outside the released RTL): each lane framer gets a register and
leaves the first block after reset without its sync header mark, four
flip-flops and sixteen gates in the east half.

On the release build (run eco13) it used 20 spares in four clusters by the
lanes, touched 34 nets and added 94 um of wire and 162 vias, and left every
slack within 0.3 ps. Sign-off's frozen check against the release layout,
with base layers, pins and outline kept, passed with no cell added,
removed, resized or moved. Equivalence with the changed RTL's netlist, the
RTL check against the changed RTL, slack in both modes at every corner,
electrical, clocks, structure, crossings, placement, routing, DRC, LVS
and the constraint checks passed too: 21 checks (run eco13-signoff).
Power and drop ended in error, because their workload is the locked
bench, which describes the released function and fails on the changed
one (it finds the missing header mark at link start); so the verdict of
that run is SIGNOFF FAIL, and the changed layout's power and drop were
not measured. Not run: the bench, coverage, mutants and gate simulation,
for the same reason, and rebuilt, faults, record and goals, which belong
to the release. The first rehearsal passed the frozen check, so no second
attempt was needed (record eco-rehearsal).

### Hand-off

handoff/ holds what the top takes for release 1.3, and sign-off's rebuilt
check holds each file against a clean build (integration notes, section
5):

| File | Contents |
|---|---|
| `dptx.lef` | abstract, fixed obstructions, M7 band open |
| `dptx.v` | netlist without taps, fillers and decaps |
| `dptx_ss_func.lib`, `dptx_tt_func.lib`, `dptx_ff_func.lib` | timing views, func mode |
| `dptx_ss_shift.lib`, `dptx_tt_shift.lib`, `dptx_ff_shift.lib` | timing views, shift mode |
| `dptx_func.sdc`, `dptx_shift.sdc` | port constraints of each mode for the top |
| `clock_report_slow.rpt`, `clock_report_fast.rpt` | ls_clk insertion and skew by regional gate at SS and FF |
| `dptx.gds.gz` | the block's GDS with the kit's cells as empty cells of their names, no time stamps |

The merged GDS, with the kit's cell layouts, is not committed, since it
would copy the kit's cell layouts into the repository; its MD5, written
without time stamps, is aa741c0b5e51087ddb5eb593b383f176 (record
signoff-1.3). The SPEF files (36 MB each) are not committed either; `make
views` writes them.

## Status

Release 1.3 is **signed off**. The clean run of `make signoff` (run
signoff-1.3) ended SIGNOFF PASS, with rebuilt (13 of 13 hand-off files)
and faults (3 of 3) judged for the first time, and every project check
passing; `signoff run signoff/dptx.toml --release` on the same build (run
release-1.3) passed its release bars. An earlier clean run of the same
layout on commit a1dd2d5 (run signoff-1.3-first) also ended SIGNOFF PASS,
but two project checks of its `make signoff` failed: the scan trace
counted the spare flip-flops as scan flops on no chain, and the hold floor
was called with an argument it does not take (a fault of commit 98e1c2e,
after release 1.2). Both were mended (commits 907f5ea and ac2a47c) and the
release run was made again. Releases 1.2, 1.1 and 1.0 are signed off as
well. No item is pending.

| Item | State |
|---|---|
| RTL, model, bench (locked), coverage, mutants | closed |
| Equivalence, structure, crossings, gate simulation from random starts | closed |
| Floorplan, frozen outline, pins placed from the released list, scan chains (16), taps, M7 band | closed |
| Spare cells: rule, insertion, reach by unit, census class | closed (460 cells; nearest spare within 14.32 um) |
| Metal-only ECO: script, trial change, rehearsal on the release build | closed (frozen, equivalence, slack, DRC, LVS passed; record eco-rehearsal); the changed layout's power and drop were not measured, since their workload is the locked bench |
| Hand-off views in the repository under sign-off's rebuilt check; hand-off checks as sign-off faults | closed (13 of 13, 3 of 3) |
| Supply grid and static drop, with the aim of 2.4% a rail | closed (1.91% VDD, 1.61% VSS) |
| DRC, LVS | closed |
| Setup (aim of release 1.3: +30 ps at SS) and hold in both modes at every corner, with the ECO stage | closed (+59.1 ps, +3.1 ps) |
| ls_clk insertion and skew at SS and FF (clock report) | closed |
| Census of the cells, hold floor | closed |
| Hold pads above the floor | 124 of 3,769 still reach only endpoints that meet hold without pads |
| Repair buffers above the floor | open since release 1.2: three attempts to take them out of the routed block failed (record repair-trials) |
| Register commit meeting ls_rst_n, ready after a lane-count restart | specified (interface description, section 3.3) and checked in every bench run |

Weaknesses that were found and are listed rather than fixed:

- A whole set of the spare mix lies within 15 um of every cell but a few
  of the stream readers' in the channel, the worst at 15.30 um; the
  nearest spare is within 14.32 um of every cell.
- The gate-level patch of a metal-only change is written by hand from the
  RTL change; no tool here computes it. The equivalence of the changed
  layout with the changed RTL is what proves it.
- The ECO script's guard against a changed instance (FLW-0983) has not
  been seen to fail, since no patch here moves an instance; its guard on
  the patch's registers has (FLW-0972, `make eco-metal-faults`).
- The rehearsal could not measure the changed layout's power and drop:
  sign-off takes their activity from the locked bench's workload, which
  fails on the changed function by design (record eco-rehearsal).
- A spare flip-flop that a fix uses stays out of the scan chains unless
  the fix also stitches it, so it is not tested by the scan patterns.
- The worst setup slack at SS fell from +78.0 ps to +59.1 ps with the
  placement that the spare clusters changed; it is above the release's
  30 ps.
- The disp_clk mean arrival at the port registers moved 21.3 ps later at
  SS against release 1.2 (integration notes, section 3), and the scan
  chains' lengths and order follow the new placement.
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
  and reg_clk ports' hold and latest output 48.1 to 48.7 ps pessimistic at
  SS and 25.3 to 25.6 ps at FF (integration notes, section 5.1, measured
  on the layout of run signoff-1.3).
- The repair buffers were not brought to their floor (records repair-need
  and repair-trials); release 1.3 has 1,570 (740 at the ports).
- The hold floor rests on placement estimates corrected per endpoint, with
  a spread of 5.5 ps (func) and 9.1 ps (shift) in release 1.3.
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
clean clone of commit 316d1d2, the layout of release 1.3 with its spare
cells, passed it in 5 min 49 s on this machine, with an empty HOME. Commit 6471f53 had taken 23 min 12 s, most of it in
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
| `make handoff`, `handoff-update` | the hand-off folder written from the views into build/handoff; `handoff-update` copies it over handoff/ |
| `make check-views-faults` | the port comparison must reject a view with four shifted arcs |
| `make spare-reach`, `spare-reach-faults` | the spare clusters' reach by unit on the final layout; the check must fail with a 5 um aim and on a layout without spares |
| `make eco-metal FLOW_VARIANT=NAME [ECO_START=base]` | the metal-only ECO of tests/eco/trial.patch and trial.eco (or `ECO_RTL_PATCH`, `ECO_GATES`) on the spares of ECO_START's routed layout, with final report and GDS |
| `make eco-metal-faults FLOW_VARIANT=NAME` | the ECO must stop on a patch that leaves out a new register |
| `make signoff` | the whole level from a clean checkout to GDS, views and hand-off folder, then sign-off with `--record` and every check above |

A metal-only ECO is judged with its own configuration, which adds the
frozen check against the start:

    signoff run signoff/dptx_eco.toml -D variant=NAME -D start=base \
      -D design=build/flow/eco/NAME/design.json -D synth=build/flow/eco/NAME/synth/dptx.v \
      --only ... --out build/signoff/NAME

`build/` may be a link to a folder elsewhere, so that CI and a release run
start empty. Nothing under it is committed.

## Releases

| Release | Commit | Runs | Verdict |
|---|---|---|---|
| 1.3 | ac2a47c | signoff-1.3 (`make signoff`), release-1.3 (`--release`), eco13 and eco13-signoff (ECO rehearsal) | signed off |
| 1.2 | f7cfa48 | signoff-1.2 (`make signoff`), release-1.2 (`--release`) | signed off |
| 1.1 | 02b7b06 | signoff-1.1 (`make signoff`), release-1.1 (`--release`) | signed off |
| 1.0 | 53c8ec9 | signoff-1.0-final (`make signoff`), release-1.0-final (`--release`) | signed off |

Release 1.3 adds 460 spare cells for metal-only changes, rehearses such a
change on them, and commits the hand-off views in handoff/ under
sign-off's rebuilt check; its RTL, pins, outline, band, grid and macro
places are those of release 1.2. Release 1.2 recovered area at the frozen
outline: it placed the pins from the released list, removed the five
flip-flops with constant data and lane 0's always-open gear gate from the
RTL, the ties without a need and the hold pads that routing made
unneeded, kept 20 ps of setup in hand in the repairs, and wrote the
abstract with fixed obstructions. Release 1.1 changed the supply grid
(specification, section 5.4) and the interface description and bench for
a commit that meets ls_rst_n. Release 1.0's layout equals that of run
signoff-1.0 on commit 1f5c049, whose `--release` run (run release-1.0)
failed on the locked die-area goal alone, since the lock then allowed at
most 15,734 um2 for an outline of 15,734.007 um2. Commits after ac2a47c
change only documents and records.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator and KLayout, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst). Every command of those
four tools is kept in tools/.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: link format, clocks, resets, data path, floorplan and clocking, spare cells |
| [doc/interface.rst](doc/interface.rst) | ports, registers, handshakes and collisions |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan and how each is covered |
| [doc/integration.rst](doc/integration.rst) | notes for the display engine top |
| [handoff/](handoff/) | the hand-off views of the current release (section Hand-off) |
| [tests/eco/](tests/eco/) | the metal-only ECO rehearsal's trial change and its gate-level form |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
