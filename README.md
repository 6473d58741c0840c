# aquamarine-dptx

aquamarine-dptx is the DisplayPort 2.1 128b/132b main-link transmitter of a
GPU display engine, built as a flat hard block in ASAP7 with a 1.0 GHz link
clock. Four display streams and a secondary packet stream enter through
two-clock SRAM FIFOs on the west edge. A slot allocator and a byte crossbar
place them into a 64-slot multi-stream transport frame, two interleaved
RS(254,250) encoders add parity, and each of four lanes scrambles, frames and
gears its bytes down to one 20-bit PHY word per cycle on the east edge.
From release 1.5 the same netlist is also delivered as `dptx_south`, a
landscape derivative with the streams on the north edge and the PHY lanes
on the south edge (section Derivative dptx_south).

<img src="doc/placement.png" width="300" alt="Placement of dptx by unit"> <img src="doc/layout.png" width="300" alt="Routed layout of dptx">

The block of release 1.4 (run signoff-1.4, 103.1 x 152.6 um). On the left
the placement by unit, drawn by scripts/placement_image.tcl: the two macro
columns under the grey M7 band with the stream readers in the channel
between them, the register port and slot allocator west of the band, the
crossbar, RS encoders and lanes to the east, and the ls_clk trunk in white;
the picture does not mark the 56 spare cell clusters, whose sites
flow/spare_sites.txt lists. On the right the
routed layout without the supply grid, drawn by scripts/layout_image.tcl.

## Targets and results

Release 1.5 leaves `dptx` as released in 1.4. Its clean `make signoff`
(run signoff-1.5, commit 99fec04) rebuilt the block with a final DEF of
release 1.4's MD5 (a7137fbf...), found every file of handoff/ equal to
the build and passed sign-off with the figures of release 1.4, so the
table below keeps naming the run that first measured them.

Every measured figure below comes from run signoff-1.4: one `make signoff`
from a clean checkout of commit 890e6c4, which rebuilt the block to GDS
with its ECO stage, wrote the views and the hand-off folder, and ran
`signoff run signoff/dptx.toml --record` and the project's own checks
(records in [runs/](runs/)). The SRAM views are typical only, so figures
on paths through the macros are estimates.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| ls_clk setup at SS, func | slack >= 0 at 1.0 GHz (release 1.4: >= +30 ps) | +64.4 ps, TNS 0 | sign-off slack | met |
| Hold, every mode and corner | slack >= 0 | +4.0 ps (shift, FF) | sign-off slack | met |
| Hold, func, FF | slack >= 0 | +4.7 ps | sign-off slack | met |
| Power, workload at TT | <= 70.0 mW (release 1.4) | 58.69 mW: 45.00 assumed for the macros, 4.70 the macros' own views, 8.99 standard cells | sign-off power, `make power-breakdown` | met |
| Coded rate at UHBR20 | >= 77.57 Gb/s | 77.576 Gb/s | bench, `+test=workload` | met |
| Grant-to-PHY latency | <= 24 cycles | 12 cycles | bench, every run | met |
| ls_clk insertion, SS / FF, flip-flops and macro pins | <= 350 ps | 257.8 / 156.3 ps | clock report | met |
| ls_clk skew, SS / FF, flip-flops and macro pins | <= 80 ps | 26.7 / 30.2 ps | clock report | met |
| ls_clk flops behind a regional gate | >= 85% | 94.2% | clock report | met |
| Macro clock gate enables, setup at SS / hold at FF | slack >= 0 | +536.8 ps (stream 0 read gate) / +96.3 ps (stream 1 write gate) | sign-off slack (timing tables) | met |
| Macro clock edges with an access | every edge | 1,293.6 of 1,293.6 per us (release 1.3: 1,293.6 of 12,669); from release 1.5 counted from the enables at the clock edges | `make power-breakdown` | met |
| SLVT cells | <= 25% | 0% | layout check | met |
| Starting utilization | 48% | 47.91% | floorplan check | met |
| Outline | die 103.140 x 152.550 um, height 1.5 x width | as frozen, 1.500 | floorplan check | met |
| Die area goal | 15,733 to 15,735 um2 (locked) | 15,734.007 um2 | sign-off goals | met |
| Pins | as released in 1.0, placed from the list | 786 pins, 802 shapes as in release 1.0 | pin check | met |
| Abstract against release 1.3 | pins equal (`make compare-lef`) | equal but for the writer's stamp line | compare-lef, diff | met |
| Static IR drop per rail | <= 3% (aim: 2.4%) | 1.18% (VDD), 0.98% (VSS) | sign-off ir | met |
| Routing layers | signals M2 to M7, power M8 and M9 | as limited | sign-off and layout check | met |
| DRC, LVS | clean | 0 violations, clean | sign-off | met |
| Cells (ceiling 100,000; estimate 50,000 placed) | <= 100,000 | 25,633 synthesized, 35,572 placed (560 of them spares) | synthesis, cell report | met, under the estimate |
| Spare cells | about 400, about 1.5% of logic and flip-flops | 560 in 56 clusters, 2.0% | cell report | met |
| Spare reach | a whole set within 15 um of any cell outside the macros | 12.48 um to a whole set, 11.72 um to the nearest spare | `make spare-reach` | met |
| Hand-off views rebuilt | equal to handoff/ | 13 of 13 | sign-off rebuilt | met |
| Project faults caught | each caught | 4 of 4 (hand-off checks, a dropped macro write) | sign-off faults | met |
| ECO guards seen to fail | every guard a patch can trip | 12 of 12 (FLW-0976, 0983 cannot be tripped) | `make eco-metal-faults` | met |
| Metal-only ECO rehearsal on release 1.4 | frozen base layers, pins, outline | passed, 0 changes; power and drop not measured (bench) | record eco-rehearsal, run eco14-signoff | met |
| Coverage, lines and branches | >= 90% | 100%, 100% | sign-off coverage | met |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off mutants | met |

The specification's estimate of about 50,000 counts placed instances, so
it compares with the cell report's "placed, without fill" figure, which
takes in every logic cell, flop, clock cell, buffer, tap, tie and spare
but no filler or decap. The block has 35,572 of them, 35,012 without the
spares, below the estimate for two reasons. The plan gave every crossbar
output byte 88 candidates, but only 19 at most are reachable in link order
(design review, DR-17), and four slots per advance, the sizing parameter,
is the only value at which one, two and four lanes all carry whole slots.
The hold buffers, which had inflated the count to 50,542 (run layout-base,
counted the same way), fell to 4,082 once their causes were removed (runs
hold-cells, clock-closure and hold-margins), and to 3,659 in release 1.4.

The cell report of run signoff-1.4 by class (`make cell-report`) is given
below.

| Class | Instances |
|---|---|
| spare cells (56 clusters, their ties included) | 560 |
| taps and end caps | 3,528 |
| ties (one on each macro's write mask) | 9 |
| macros | 9 |
| clock gates (17 regional, 10 macro, 123 inferred, 76 clones of inferred gates) | 226 |
| clock buffers (trunk, tree, balance) | 315 |
| hold buffers | 3,659 |
| scan enable buffers | 299 |
| repair buffers (740 of them at the ports) | 1,516 |
| flip-flops | 6,079 |
| logic | 19,372 |
| placed, without fill | 35,572 |
| fill and decap | 40,619 |

### Release 1.4 against release 1.3

Release 1.5 adds the derivative `dptx_south` beside the unchanged `dptx`,
from the same scripts driven by the plan's geometry, and counts the macro
accesses of the power breakdown from the enables at the clock edges.
Release 1.4 gates each macro clock on its accesses (specification,
section 5.6), stages a FIFO write word only when it is accepted, and
places the spare clusters again on this release's placement. Its pins,
outline, band, grid and macro places are those of release 1.3, and its
abstract equals release 1.3's. Record power-1.3 found the cause before
the RTL was touched: of release 1.3's 89.97 mW, 34.08 mW was the macros'
clock pins, whose views charge 1.345 pJ on every transition whatever the
enables, and only 10.2% of their edges carried an access. The table
below compares the two releases, each figure from the named run.

| Figure | Release 1.3 (signoff-1.3) | Release 1.4 (signoff-1.4) |
|---|---|---|
| workload power at TT, sign-off power_mw | 89.97 mW | 58.69 mW |
| assumed macro power (the specification's 5 mW a macro) | 45.00 mW | 45.00 mW |
| macro_power_mw (assumed and the macros' own views) | 80.30 mW | 49.70 mW |
| the macros' own views: clock pins / other pins and switching / leakage | 34.08 / 0.06 / 1.16 mW | 3.48 / 0.06 / 1.16 mW |
| standard cells (census) | 9.66 mW | 8.99 mW |
| clock_power_mw / sequential_power_mw / combinational_power_mw | 3.05 / 3.49 / 3.13 mW | 2.62 / 3.22 / 3.15 mW |
| internal / switching / leakage_power_mw | 39.83 / 3.97 / 1.17 mW | 8.76 / 3.77 / 1.17 mW |
| census: flip-flops / logic | 3.49 / 2.74 mW | 3.22 / 2.75 mW |
| census: clock tree, balance and trunk buffers | 2.69 mW, 348 cells | 2.33 mW, 315 cells |
| census: inferred / regional / macro clock gates | 0.30 / 0.06 / none mW | 0.20 / 0.07 / 0.02 mW |
| census: hold / repair buffers | 0.07 / 0.32 mW | 0.08 / 0.32 mW |
| standard cells by domain: ls_clk / disp_clk / reg_clk (power breakdown) | 8.19 / 1.30 / 0.13 mW | 8.08 / 0.75 / 0.12 mW |
| macro clock edges per us, all 18 pins / with an access | 12,669.0 / 1,293.6 | 1,293.6 / 1,293.6 |
| macro write clock edges per us, each stream macro / packet macro | 799.9 / 799.9 | 52.3 to 71.4 / 144.3 |
| macro read clock edges per us, each stream macro / packet macro | 607.8 / 607.8 | 52.3 to 71.4 / 144.3 |
| setup, func, SS / TT / FF | +59.1 / +285.5 / +334.1 ps | +64.4 / +279.8 / +326.4 ps |
| hold, func, SS / TT / FF | +44.2 / +20.0 / +3.1 ps | +41.9 / +19.4 / +4.7 ps |
| setup, shift, SS / TT / FF | +906.0 / +939.4 / +957.4 ps | +910.0 / +942.2 / +959.1 ps |
| hold, shift, SS / TT / FF | +26.9 / +11.2 / +3.1 ps | +35.6 / +16.5 / +4.0 ps |
| ls_clk insertion SS / FF (clock report, flip-flops and macro pins) | 271.2 / 168.3 ps | 257.8 / 156.3 ps |
| ls_clk skew SS / FF | 34.0 / 24.1 ps | 26.7 / 30.2 ps |
| ls_clk macro pins against the ls_clk registers, SS | among the sinks, not listed apart | 231.2 to 245.9 ps against 231.9 to 257.8 ps |
| ls_clk macro pins against the ls_clk registers, FF | among the sinks, not listed apart | 126.2 to 140.1 ps against 136.5 to 156.3 ps |
| disp_clk macro pins against the disp_clk registers, SS / FF | not listed | 191.0 to 224.1 against 238.5 to 248.8 ps / 113.9 to 127.6 against 135.6 to 143.7 ps |
| mean arrival at the port registers, SS, ls_clk / disp_clk / reg_clk | 246.4 / 252.3 / 245.8 ps | 231.8 / 230.8 / 243.2 ps |
| gated share of the ls_clk flops | 94.2% | 94.2% |
| static drop VDD / VSS | 1.91% / 1.61% | 1.18% / 0.98% |
| standard-cell area, census (sign-off) | 5,115.4 um2 (5,012.6) | 5,077.8 um2 (4,975.0) |
| utilization: cells, taps and macros over the core (sign-off) | 51.86%, 51.49% without the spares | 51.60%, 51.16% without the spares |
| placed cells without fill (cell report) | 36,105 | 35,572 |
| hold buffers (census), of them at macro pins | 3,769, 645 | 3,659, 637 |
| hold floor: endpoints short of hold plus 5 ps at FF without pads, their need | 3,395, 79.7 ns | 3,203, 77.5 ns |
| hold pads certainly above that floor | 124 | 191 |
| spare cells, clusters, reach to a whole set | 460, 46, 15.30 um | 560, 56, 12.48 um |
| wire length (sign-off) | 229,716 um | 227,426 um |

The saving of 31.28 mW falls into two parts:

- 30.60 mW comes from the macro views' clock-pin energy: 34.08 mW before,
  3.48 mW after, since every macro clock edge now carries an access. The
  views charge the same energy on every edge whatever the enables, so a
  memory with its own enable-gated clock would have charged less before,
  and this part of the saving is a figure of the model, not of a real
  memory.
- 0.68 mW comes from the block's own clock nets and cells. The clock tree
  buffers took 0.36 mW less, with 266 buffers against 295 once the 18
  macro clock pins had left the trees for their gates; the 576 staging
  flip-flops 0.26 mW less (0.357 to 0.095 mW), now clocked only on an
  accepted word; the inferred clock gates 0.11 mW less; the ten new macro
  clock gates take 0.02 mW.

The macros' leakage (1.16 mW) and the assumed 45 mW do not move with any
design change. The target of 70.0 mW was met at the first attempt (runs
g14a, 58.63 mW, and g14b, the release layout, 58.69 mW), so no second
attempt was made.

The worst setup path of release 1.4 at SS (+64.4 ps, record signoff-1.4)
runs from the data-path reset register of advance control,
`u_advance_control.datapath_reset`, to the slot allocator's packet rank
`p_rank[2]`: the reset fans out through three buffer and inverter levels
of 28 to 41 loads into the rank logic, whose carry and compare chain (an
OR5, AO32, XOR and XNOR gates, 23 cells in all with the fan-out) follows. Its launch register hangs
on the free-running north-west branch, 32.8 ps later than the allocator
register that captures it. Release 1.3's worst path was the allocator's
`remaining[13]` to `source_count[7]` carry (+59.1 ps). Both are chains of
the allocator, above the 30 ps that the release keeps.

### Spare cells

The rule is the specification's, section 5.5. Each of the 56 clusters
holds one set of nine spare cells of the kinds that the design's own logic
uses most, all RVT: the scan flip-flop SDFHx1 (every register of the
design is one), two INVx1, BUFx2, NAND2x1, NOR2x1, AOI22x1, AO32x1 (the
design's most used gate) and XOR2x2, and a TIELOx1 that ties all 22
inputs of the cluster, the flip-flop's clock, data, scan enable and scan
input included. The spare flip-flops stay out of the scan chains and off
every clock tree, so they do not count in the gated share. From release
1.4 scripts/spare_plan.py takes the sites from the global placement of run
g14a, the first layout with the macro clock gates, each in turn where the
most cells not yet served lie within 11.5 um, so that they follow the
logic's density west of, under and east of the M7 band and none lies on a
macro or within 3 um of one. Release 1.3's 46 sites, planned at 12 um on
release 1.2's placement, had left a whole set 15.30 um from some stream
reader cells, and 16.41 um on run g14a's placement. flow/spare_cells.tcl
places the clusters FIXED before global placement and marks cells and tie
nets do-not-touch, so that no repair sizes, buffers or removes them.

The reach on the release layout (`make spare-reach`, run signoff-1.4):

| Unit | Cells | Nearest spare (um) | Whole set (um) |
|---|---|---|---|
| stream readers | 6,047 | 11.43 | 12.48 |
| packet reader | 827 | 11.07 | 11.95 |
| slot allocator | 4,405 | 11.32 | 12.36 |
| crossbar stages | 3,712 | 11.35 | 12.19 |
| RS encoders | 5,251 | 11.03 | 11.92 |
| lanes | 2,881 | 11.72 | 12.48 |
| FIFO control | 5,438 | 11.00 | 12.05 |
| register port | 2,647 | 10.15 | 10.98 |
| advance control | 249 | 11.15 | 11.96 |
| resets and gates | 17 | 10.55 | 11.41 |
| other | 1 | 6.92 | 7.81 |

Nearest is the largest distance from a cell of the unit to the nearest
spare cell, whole set the largest distance within which one whole set of
the mix lies. A whole set lies within 15 um of every cell outside the
macros. The one cell under "other" is one that the reach script could not
trace to a unit by its name or its connections.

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

On the release 1.4 build (run eco14) it used 20 spares in four clusters
by the lanes, touched 35 nets and added 90 um of wire and 134 vias, and
left every flow slack within 0.9 ps. Sign-off's frozen check against the
release layout, with base layers, pins and outline kept, passed with no
cell added, removed, resized or moved. Equivalence with the changed RTL's
netlist, the RTL check against the changed RTL, slack in both modes at
every corner, electrical, clocks, structure, crossings, placement,
routing, DRC, LVS and the constraint checks passed too: 21 checks (run
eco14-signoff, SIGNOFF PARTIAL since the release's own checks were left
out). Power and drop were not run: their workload is the locked bench,
which describes the released function and fails on the changed one, as
run eco13-signoff showed on release 1.3, so the changed layout's power
and drop were not measured. Not run either: the bench, coverage, mutants
and gate simulation, for the same reason, and rebuilt, faults, record and
goals, which belong to the release. The rehearsal passed at the first
attempt on release 1.3 and again on release 1.4 (record eco-rehearsal).

Every guard of the ECO script that a patch can trip has a fault case in
tests/cases, and `make eco-metal-faults` saw all twelve stop with their
own codes on the release 1.4 build (run eco14). The two guards that no
patch can reach, a register without a driver (FLW-0976) and an instance
changed by the routing (FLW-0983), are named in tools/README.rst with the
reason.

### Hand-off

handoff/ holds what the top takes for release 1.4, and sign-off's rebuilt
check holds each file against a clean build (integration notes, section
5):

| File | Contents |
|---|---|
| `dptx.lef` | abstract, fixed obstructions, M7 band open |
| `dptx.v` | netlist without taps, fillers and decaps |
| `dptx_ss_func.lib`, `dptx_tt_func.lib`, `dptx_ff_func.lib` | timing views, func mode |
| `dptx_ss_shift.lib`, `dptx_tt_shift.lib`, `dptx_ff_shift.lib` | timing views, shift mode |
| `dptx_func.sdc`, `dptx_shift.sdc` | port constraints of each mode for the top |
| `clock_report_slow.rpt`, `clock_report_fast.rpt` | ls_clk insertion and skew by regional gate at SS and FF, and the macro clock pins against the registers |
| `dptx.gds.gz` | the block's GDS with the kit's cells as empty cells of their names, no time stamps |

The merged GDS, with the kit's cell layouts, is not committed, since it
would copy the kit's cell layouts into the repository; its MD5, written
without time stamps, is 7c4ab61bec812eb927299b3c4be8c7c8, and the block
GDS's, before compression, d9f01c41bbed551a6d1c96373bf52da9 (record
signoff-1.4). The SPEF files (36 MB each) are not committed either; `make
views` writes them.

handoff/south/ holds the same set for `dptx_south`, each file named and
its cell called `dptx_south` (integration notes, section 8), under the
rebuilt check of signoff/dptx_south.toml. Its block GDS has the MD5
30ad27ac6237e629125fdedd194126ee before compression and its merged GDS
6477c61cceb798592a64d37497b84e62 (run signoff-1.5).

## Derivative dptx_south

Release 1.5 adds `dptx_south`, the same block in a landscape outline for a
display engine top whose PHYs lie south of the transmitters, so that the
four copies stand side by side along that edge (specification, section
7). It is built from the same netlist as the flow variant `south` and
signed off against the same locked limits with signoff/dptx_south.toml.
The stream, packet, register, reset, scan and disp_clk/reg_clk pins are on
the north edge, the PHY lanes and ls_clk on the south edge, all on M5.
Two blocks of two streams stand at the west and east core edges, four M7
bands of 12.352 um lie over the stream columns, and the ls_clk trunk
starts at the middle of the south edge. Record south-floorplan gives the
runs that decided the floorplan.

<img src="doc/placement_south.png" width="420" alt="Placement of dptx_south by unit"> <img src="doc/layout_south.png" width="420" alt="Routed layout of dptx_south">

The derivative of release 1.5 (run signoff-1.5, 152.6 x 103.1 um). On the
left the placement by unit: the macro blocks under the grey bands with
the FIFO logic in their channels and the north strip, the register port
and slot allocator under the north pins, the crossbar, the two RS
encoders and the lanes above the south pins, and the ls_clk trunk in
white. On the right the routed layout without the supply grid.

### Targets and results of dptx_south

Every figure comes from run signoff-1.5, the clean `make signoff` of
commit 99fec04, unless the row names another run.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| ls_clk setup at SS, func | slack >= +30 ps | +53.1 ps, TNS 0 | sign-off slack | met |
| Hold, every mode and corner | slack >= 0 | +4.0 ps (shift, FF), +4.4 ps (func, FF) | sign-off slack | met |
| Power, workload at TT | <= 70.0 mW | 58.85 mW | sign-off power | met |
| ls_clk insertion, SS / FF, flip-flops and macro pins | <= 350 ps | 299.3 / 178.7 ps | clock report | met |
| ls_clk skew, SS / FF | <= 80 ps | 42.9 / 32.2 ps | clock report | met |
| ls_clk flops behind a regional gate | >= 85% | 94.2% | clock report | met |
| Static IR drop per rail, 5 mW a macro | <= 3% (aim: 2.4%) | 1.27% (VDD), 1.34% (VSS) | sign-off ir | met |
| SLVT cells | <= 25% | 0% | layout check | met |
| DRC, LVS | clean | 0 violations, clean | sign-off | met |
| Outline | 152.550 x 103.140 um, width 1.5 x height | as specified, 1.500 | floorplan check | met |
| Die area goal | 15,733 to 15,735 um2 (locked) | 15,734.007 um2 | sign-off goals | met |
| Starting utilization | 48% | 47.62% | floorplan check | met |
| Pin sides | base west edge on north, base east edge on south, vertical layers | 784 signal pins on M5, as doc/pins_south.txt lists | floorplan and pin checks | met |
| M7 bands | a third of the M7 tracks, north to south | 4 x 12.352 = 49.408 um of 148.230 um | floorplan and layout checks | met |
| Routing layers | signals M2 to M7, power M8 and M9 | as limited | sign-off and layout check | met |
| Spare reach | a whole set within 15 um of any cell outside the macros | 13.52 um to a whole set, 12.48 um to the nearest spare | `make spare-reach FLOW_VARIANT=south` | met |
| Hand-off views rebuilt | equal to handoff/south/ | 13 of 13 | sign-off rebuilt | met |
| Project faults caught | each caught | 4 of 4 | sign-off faults | met |
| Metal-only ECO rehearsal | frozen base layers, pins, outline; equivalence, DRC, LVS | passed, 20 spares, 33 nets | record eco-rehearsal, run eco-south-signoff | met |

### dptx_south against dptx

Both columns come from run signoff-1.5, which rebuilt `dptx` with the
final DEF of release 1.4 (MD5 a7137fbf...), so the `dptx` figures are
release 1.4's. Overflow is the total of the global router's final
congestion report of the flow, with the gcell edges still over their
adjusted capacity after the repair hooks in brackets (record
south-floorplan).

| Figure | dptx | dptx_south |
|---|---|---|
| setup, func, SS / TT / FF | +64.4 / +279.8 / +326.4 ps | +53.1 / +293.8 / +341.6 ps |
| hold, func, SS / TT / FF | +41.9 / +19.4 / +4.7 ps | +44.8 / +20.1 / +4.4 ps |
| setup, shift, SS / TT / FF | +910.0 / +942.2 / +959.1 ps | +897.4 / +934.9 / +951.8 ps |
| hold, shift, SS / TT / FF | +35.6 / +16.5 / +4.0 ps | +30.5 / +14.5 / +4.0 ps |
| ls_clk insertion SS / FF | 257.8 / 156.3 ps | 299.3 / 178.7 ps |
| ls_clk skew SS / FF | 26.7 / 30.2 ps | 42.9 / 32.2 ps |
| mean arrival at the port registers, SS, ls_clk / disp_clk / reg_clk | 231.8 / 230.8 / 243.2 ps | 263.5 / 256.1 / 262.5 ps |
| static drop VDD / VSS | 1.18% / 0.98% | 1.27% / 1.34% |
| workload power at TT | 58.69 mW | 58.85 mW |
| wire length | 227,426 um | 222,656 um |
| global-route overflow (after the hooks) | 29 (12) | 12 (3) |
| hold buffers / repair buffers (cell report) | 3,659 / 1,516 | 3,650 / 1,472 |
| hold pads certainly above the hold floor | 191 | 325 |
| clock buffers / clock gates (cell report) | 315 / 226 | 365 / 232 |
| taps and end caps | 3,528 | 2,322 |
| placed cells without fill | 35,572 | 34,333 |
| spare cells, clusters | 560, 56 | 500, 50 |
| utilization: cells, taps and macros over the core (sign-off) | 51.60% | 51.36% |

The derivative's trunk starts at the south edge and its H spans the 148
um width, so its insertion is 41.5 ps longer at SS, and its mean clock
arrivals at the port registers lie 19 to 32 ps later than the base
block's (integration notes, section 8). Its worst setup path at SS
(+53.1 ps) is the slot allocator's underrun counter, from
`underrun_count[96]` to `underrun_count[127]`, a chain of 24 cells whose
capture register hangs on a shorter branch of the allocator's tree and
sees the clock 48.7 ps before the launch register does (timing report of
run signoff-1.5). The drop is highest at the
outer macro columns, which stand under a band at the core edge and are
fed from one side only. Fewer rows are cut by the macros, so the block
needs 1,206 fewer taps.

### Closed and open for dptx_south

| Item | State |
|---|---|
| Specification section 7, derived before the scripts | closed |
| Floorplan judged at placement and global route (runs s0 to s6), the same scripts as the base block driven by the plan | closed (record south-floorplan) |
| Sign-off of signoff/dptx_south.toml, `--release` | closed (runs signoff-1.5, release-1.5-south) |
| Floorplan, pin, clock, cell, census, hold floor, drop map, power breakdown, spare reach, scan shift and four-state checks, each with its fault case | closed (run signoff-1.5) |
| Hand-off views named dptx_south in handoff/south/ under the rebuilt check | closed (13 of 13) |
| Metal-only ECO rehearsal | closed (run eco-south); power and drop of the changed layout not measured, as for the base block |
| CI: placement, `--early`, floorplan and pin checks of the derivative with their fault cases | closed |

Weaknesses of the derivative, listed rather than fixed:

- The macro offsets that let the pins route (1.566 um for R0 and 0.756 um
  for MY within the 2.16 um strap period) were taken from the base block's
  clean layouts and one failed run (s3), not from a rule of the kit; a
  third offset was not tried.
- Its mean clock arrivals differ from the base block's by up to 32 ps, so
  a top that holds both must balance each block's clocks on its own.
- The four-state runs take the synthesized netlist and the RTL, which the
  two blocks share; the routed netlists' scan outputs are unknown after
  reset by design (scan flops have no reset), so the derivative's own
  layout is not four-state checked.
- The outer macro columns are fed from one band edge only, and their drop
  (1.34% on VSS) is the highest of the block.
- 325 of its 3,650 hold pads reach only endpoints that meet hold without
  them (hold floor), against 191 in the base block; 276 of them are at
  macro pins.

## Status

Release 1.5 is **signed off** for both blocks. The clean run of `make
signoff` of commit 99fec04 (run signoff-1.5) built `dptx` and `dptx_south`
from one netlist, ended SIGNOFF PASS for each, with rebuilt 13 of 13 and
faults 4 of 4 for each, and every project check passing on each layout;
`signoff run --release` on the same build passed for each configuration
(runs release-1.5 and release-1.5-south). `dptx` is unchanged from
release 1.4. Releases 1.4, 1.3, 1.2, 1.1 and 1.0 are signed off as well.
No item is pending. The table below gives the state of `dptx`; that of
`dptx_south` is in section Closed and open for dptx_south.

| Item | State |
|---|---|
| RTL, model, bench (locked), coverage, mutants | closed |
| Equivalence, structure, crossings, gate simulation from random starts | closed |
| Macro clock gates: specification, RTL, clocking, a fault that drops one write caught by the bench | closed (specification, section 5.6; record power-1.4) |
| Workload power at TT, at most 70.0 mW | closed (58.69 mW; 30.60 mW of the 31.28 mW saved is a figure of the macro views) |
| Floorplan, frozen outline, pins placed from the released list, scan chains (16), taps, M7 band | closed |
| Spare cells: rule, insertion, reach by unit, census class | closed (560 cells; a whole set within 12.48 um) |
| Metal-only ECO: script, trial change, rehearsal on the release build, every guard a patch can trip seen to fail | closed (12 of 12 guards; record eco-rehearsal); FLW-0976 and FLW-0983 cannot be tripped by a patch (tools/README.rst); the changed layout's power and drop were not measured, since their workload is the locked bench |
| Hand-off views in the repository under sign-off's rebuilt check; project checks as sign-off faults | closed (13 of 13, 4 of 4) |
| Supply grid and static drop, with the aim of 2.4% a rail | closed (1.18% VDD, 0.98% VSS) |
| DRC, LVS | closed |
| Setup (aim of release 1.4: +30 ps at SS) and hold in both modes at every corner, with the ECO stage | closed (+64.4 ps, +4.0 ps) |
| ls_clk insertion and skew at SS and FF, macro pins included (clock report) | closed |
| Census of the cells, hold floor, power breakdown (macro accesses counted from the enables at the clock edges from release 1.5) | closed |
| Hold pads above the floor | 191 of 3,659 still reach only endpoints that meet hold without pads |
| Repair buffers above the floor | open since release 1.2: three attempts to take them out of the routed block failed (record repair-trials) |
| Register commit meeting ls_rst_n, ready after a lane-count restart | specified (interface description, section 3.3) and checked in every bench run |

Weaknesses that were found and are listed rather than fixed:

- Most of the power saving is a figure of the macro views, which charge
  the same clock-pin energy on every edge whatever the enables; a memory
  with its own enable-gated clock would not have spent it in release 1.3.
- That the gated macros see exactly the accesses of release 1.3 rests on
  the locked bench, the gate simulation and the sign-off fault that drops
  one write; no formal proof compares the two releases' macro pins. The
  mutant on a clock gate's test enable was set aside by sign-off, not
  caught.
- Every mean clock arrival at the port registers came earlier than in
  release 1.3, disp_clk by 21.5 ps at SS and 17.5 ps at FF (integration
  notes, section 3), so a top balanced to release 1.3 must move its
  clocks; the scan chains' lengths and order follow the new placement.
- The hold pads above the floor rose from 124 to 191.
- The gate-level patch of a metal-only change is written by hand from the
  RTL change; no tool here computes it. The equivalence of the changed
  layout with the changed RTL is what proves it.
- The rehearsal could not measure the changed layout's power and drop:
  sign-off takes their activity from the locked bench's workload, which
  fails on the changed function by design (record eco-rehearsal).
- A spare flip-flop that a fix uses stays out of the scan chains unless
  the fix also stitches it, so it is not tested by the scan patterns.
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
  and reg_clk ports' hold and latest output pessimistic (integration
  notes, section 5.1).
- The repair buffers were not brought to their floor (records repair-need
  and repair-trials); release 1.4 has 1,516 (740 at the ports).
- The hold floor rests on placement estimates corrected per endpoint, with
  a calibration spread of up to 10.2 ps in release 1.4.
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
a fault case that it must reject. It then places the derivative
(`FLOW_VARIANT=south`) and runs its early sign-off, its floorplan check
and its pin check against doc/pins_south.txt, each with its fault case.
The pins are placed from the released lists (doc/pins.txt,
doc/pins_south.txt), and the pin check holds the placed design to them.
A clean clone of commit 87d0ae0, release 1.5 with its records, passed it
in 6 min 20 s on this machine, with no other run beside it,
with an empty HOME.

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
| `make clock-report` | the project's ls_clk report by regional gate at SS and FF on the final layout, with the macro clock pins against the registers of ls_clk and disp_clk |
| `make cell-report`, `cell-report-faults` | placed instances of the final layout by class, and the tie cells by the pins they drive; the fault case (a tie cell that drives nothing) must fail |
| `make ir-map` | each rail's static drop on the final layout from the last sign-off run's power, heat maps by layer, the share of each grid stage and a picture; `PDN_TRIAL=file` tries another grid in memory, `IR_MACRO_MW` sets the macro power; `ir-map-faults` must fail on a power table with a row for an instance the layout lacks |
| `make check-pins` | every pin shape against the list of release 1.0 (doc/pins.txt) |
| `make census`, `census-faults` | cells of the final layout by class and cause, with area, leakage at TT and SS and workload power; the fault case must fail |
| `make hold-floor`, `hold-floor-faults` | endpoints that would miss hold plus 5 ps at FF without any hold pad, and the pads above that floor; the fault case (a sign-off hold slack 1 ps off) must fail |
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
| `make eco-metal-faults FLOW_VARIANT=NAME` | the ECO must stop with each guard's own error on twelve fault cases in tests/cases, one for each guard that a patch can trip |
| `make power-breakdown`, `power-breakdown-faults` | the last sign-off run's workload power by part, census class, macro clock pin and clock domain, each sum within 0.1 mW of sign-off's figure; the fault cases must fail |
| `make clock-report-faults` | the clock report must fail on the final layout with the macros' read clock pins cut off |
| `make macro-accesses` | the workload on the routed netlist with each macro's clock edges and enabled edges counted, which the power breakdown takes |
| `make congestion-map [CONGESTION_STAGE=3_3_place_gp]` | the global-route congestion map of a stage by direction, with the vertical usage by column |
| `make signoff` | both blocks from a clean checkout to GDS, views and hand-off folders side by side, then each block's sign-off with `--record` in turn and every check above on each layout |

Every target of the flow and its checks takes `FLOW_VARIANT=south` for
the derivative: its results, checks, views (build/views_south) and
hand-off folder (build/handoff_south, committed in handoff/south/) are
its own, and its sign-off configuration is signoff/dptx_south.toml.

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
| 1.5 | 99fec04 | signoff-1.5 (`make signoff`, both blocks), release-1.5 and release-1.5-south (`--release`), eco-south and eco-south-signoff (ECO rehearsal on dptx_south) | signed off |
| 1.4 | 890e6c4 | signoff-1.4 (`make signoff`), release-1.4 (`--release`), eco14 and eco14-signoff (ECO rehearsal) | signed off |
| 1.3 | ac2a47c | signoff-1.3 (`make signoff`), release-1.3 (`--release`), eco13 and eco13-signoff (ECO rehearsal) | signed off |
| 1.2 | f7cfa48 | signoff-1.2 (`make signoff`), release-1.2 (`--release`) | signed off |
| 1.1 | 02b7b06 | signoff-1.1 (`make signoff`), release-1.1 (`--release`) | signed off |
| 1.0 | 53c8ec9 | signoff-1.0-final (`make signoff`), release-1.0-final (`--release`) | signed off |

Release 1.5 adds the derivative `dptx_south` beside the unchanged `dptx`,
from the same scripts driven by the plan's geometry, and counts the macro
accesses of the power breakdown from the enables at the clock edges.
Release 1.4 gates each macro clock on its accesses and stages a FIFO
write word only when it is accepted, which takes the workload power from
89.97 mW to 58.69 mW, places the spare clusters again on its own
placement, and gives every guard of the metal-only ECO a fault case; its
pins, outline, band, grid and macro places are those of release 1.3, and
its abstract equals release 1.3's. Release 1.3 adds 460 spare cells for metal-only changes, rehearses such a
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
most 15,734 um2 for an outline of 15,734.007 um2. Commits after 99fec04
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
| [doc/plan.rst](doc/plan.rst) | the specification: link format, clocks, resets, data path, floorplan and clocking, spare cells, macro clock gates, the derivative dptx_south |
| [doc/interface.rst](doc/interface.rst) | ports, registers, handshakes and collisions |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan and how each is covered |
| [doc/integration.rst](doc/integration.rst) | notes for the display engine top |
| [handoff/](handoff/) | the hand-off views of the current release (section Hand-off), and those of dptx_south in handoff/south/ |
| [tests/eco/](tests/eco/) | the metal-only ECO rehearsal's trial change and its gate-level form |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
