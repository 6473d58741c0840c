# aquamarine-dptx

aquamarine-dptx is the DisplayPort 2.1 128b/132b main-link transmitter of a
GPU display engine, built as a flat hard block in ASAP7 with a 1.0 GHz link
clock. Four display streams and a secondary packet stream enter through
two-clock SRAM FIFOs, a slot allocator and a byte crossbar place them into
a 64-slot multi-stream transport frame, two interleaved RS(254,250)
encoders add parity, and each of four lanes scrambles, frames and gears
its bytes down to one 20-bit PHY word per cycle. It is delivered as two
blocks from one netlist: `dptx`, 103.1 x 152.6 um with the streams on the
west edge and the PHY lanes on the east edge, and its derivative
`dptx_south`, 152.6 x 103.1 um with the streams on the north edge and the
lanes on the south edge.

<img src="doc/layout.png" width="260" alt="Routed layout of dptx">

The routed layout of `dptx` (release 1.9, run signoff-1.9) without the
supply grid, with the two macro columns under the M7 band west of the centre.

## Targets and results

Both columns come from run signoff-1.9, a `make signoff` of commit
7323d33 (release 1.9); rows that name another run come from it. Records
are in [runs/](runs/). The SRAM views are typical only, so figures on
paths through the macros are estimates. Every target is met by both
blocks.

| Target | Limit | dptx (signoff-1.4) | dptx_south (signoff-1.5) | Source |
|---|---|---|---|---|
| ls_clk setup, func, SS | >= 0 at 1.0 GHz; aim +30 ps since release 1.4, a requirement for dptx_south | +56.6 ps, TNS 0 | +51.2 ps, TNS 0 | sign-off slack |
| Hold, func, SS / TT / FF | >= 0 | +44.1 / +20.0 / +3.3 ps | +44.7 / +20.0 / +4.6 ps | sign-off slack |
| Hold, shift, SS / TT / FF | >= 0 | +26.4 / +14.6 / +3.3 ps | +35.2 / +15.9 / +3.7 ps | sign-off slack |
| Workload power at TT | <= 70.0 mW | 58.59 mW: 45.00 assumed for the macros, 4.70 their views, 8.89 standard cells | 58.91 mW: 45.00, 4.70, 9.22 | sign-off power, power breakdown |
| Coded rate at UHBR20 | >= 77.57 Gb/s | 77.576 Gb/s | 77.576 Gb/s | bench, `+test=workload` |
| Grant-to-PHY latency | <= 24 cycles | 12 cycles | 12 cycles | bench, every run |
| ls_clk insertion, SS / FF | <= 350 ps | 269.6 / 161.7 ps | 273.9 / 164.7 ps | clock report |
| ls_clk skew, SS / FF | <= 80 ps | 36.0 / 29.7 ps | 31.8 / 28.5 ps | clock report |
| ls_clk flops behind a regional gate | >= 85% | 94.2% | 94.2% | clock report |
| Macro clock gate enables, setup SS / hold FF | >= 0 | met (sign-off slack, gating checks included); margins not read out in this run | the same | sign-off slack |
| Macro clock edges with an access | every edge | 1,293.6 of 1,293.6 per us | 1,293.6 of 1,293.6 per us | power breakdown |
| SLVT cells | <= 25% | 0% | 0% | layout check |
| Starting utilization | 48% | 47.91% | 47.62% | floorplan check |
| Outline | 103.140 x 152.550 um (dptx), 152.550 x 103.140 um (dptx_south) | as frozen, core ratio 1.500 | as specified, core ratio 1.500 | floorplan check |
| Die area goal | 15,733 to 15,735 um2 | 15,734 um2 | 15,734 um2 | sign-off goals |
| M7 bands for the top | at least a third of the block's M7 tracks: 538 of 1,612 (dptx), 795 of 2,384 (dptx_south) | 538 tracks, one band of 34.496 um | 795 tracks, four bands of 51.136 um in all | floorplan, layout checks |
| Pins | dptx: as released in 1.0; dptx_south: west-edge pins on the north, east-edge pins on the south, vertical layers | 786 pins, 802 shapes as released | 786 pins, 812 shapes as doc/pins_south.txt lists; 784 signal pins on their sides | pin check, floorplan check |
| Abstract against the last release | equal pins | pins equal to release 1.8's; M7 open over the wider band, where release 1.8 obstructed it | pins equal to release 1.8's; M7 open over the wider bands | `make compare-lef` |
| Static IR drop per rail, 5 mW a macro | <= 3%, aim 2.4% | 1.25% VDD, 1.34% VSS | 1.28% VDD, 1.34% VSS | sign-off ir |
| Routing layers | signals M2 to M7, power M8, M9 | as limited | as limited | sign-off, layout check |
| DRC, LVS | clean | 0 judged violations, clean | 0 judged violations, clean | sign-off |
| Cells | <= 100,000; estimate 50,000 placed | 25,633 synthesized, 35,268 placed | 25,633 synthesized, 33,852 placed | synthesis, cell report |
| Spare cells | about 400, about 1.5% of logic and flip-flops | 560 in 56 clusters, 2.0% | 500 in 50 clusters, 1.8% | cell report |
| Spare reach, whole set / nearest | <= 15 um | 12.71 / 11.69 um | 13.05 / 12.02 um | `make spare-reach` |
| Hand-off views rebuilt | equal to handoff/ | 13 of 13 | 13 of 13 (handoff/south/) | sign-off rebuilt |
| Project faults caught | each caught | 19 of 19: three hand-off, a dropped macro write, 15 bench faults | 19 of 19, the same | sign-off faults |
| ECO guards seen to fail | every guard a patch can trip | 12 of 12 (run eco14, commit 890e6c4) | 12 of 12 (run eco-south, commit 99fec04) | `make eco-metal-faults` |
| Metal-only ECO rehearsal | base layers, pins, outline frozen | passed on release 1.4's layout (runs eco14, eco14-signoff, commit 890e6c4); not repeated on release 1.9's | passed on release 1.7's layout (runs eco-south-1.7, eco-south-1.7-signoff, commit 4685940); not repeated on release 1.9's | record eco-rehearsal |
| Words across a flush, last old word after disp_rst_n / ls_rst_n / restart | old words a prefix, then every new word; within 18 / 4 / 1 cycles | 18 / 4 / 1 cycles (run signoff-1.9) | the same | bench, every run |
| FIFO depth with no grants; taken less read at a ready fall with grants | 132 / 68; 125-128 a stream, 61-64 packets | exact; both ends, all five FIFOs (run signoff-1.9) | the same | bench |
| Macro accesses and outputs against release 1.3 | equal | proved on RTL and synthesized netlist, with sign-off's equiv to the final netlist (run signoff-1.9) | the same | `make macro-proof` |
| Coverage, lines / branches | >= 90% | 100% / 100% (run signoff-1.9) | the same | sign-off coverage |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (run signoff-1.9) | the same | sign-off mutants |

Both blocks are under the estimate of 50,000 placed instances at the
sizing parameter of four slots per advance; section 7.2 Cells by class of
[doc/releases.rst](doc/releases.rst) gives the reasons. The spare shares
count against the logic and flip-flop cells of each block's reference
placement: 560 of 27,991 (specification, section 5.5) and 500 of 27,977
(record south-floorplan). Sign-off's DRC judges 36 of the 176 windows of
each die, and not the markers of rules that the kit's stock blocks break
too (integration notes, section 9.1, item 2).

## Status

Release 1.9, commit 7323d33, is **signed off** for both blocks: run
signoff-1.9, a `make signoff` of a clean clone, exited 0 with SIGNOFF PASS
for `dptx` and `dptx_south`, and the `--release` runs release-1.9 and
release-1.9-south passed. No item is pending. Release 1.9 widens the M7
bands to a third of each block's M7 tracks, rounded up, lays out both
blocks again and rebuilds the hand-off views. Commits after 7323d33
change documents and records only. Of the 29 listed weaknesses, items 4,
8, 24 and 26 are closed; both lists are in the integration notes, section
9 ([doc/integration.rst](doc/integration.rst)).

## Use

The test command, which CI runs through `.ci/run`, is `make ci`. It runs
sign-off's function checks beside the flow through global placement, with
its own checks and their fault cases, for both blocks. A clean clone of commit 22ce552 passed it
in 5 min 49 s on this machine, with no other flow or sign-off run beside
it and an empty HOME. `make signoff` builds
both blocks from a clean checkout to GDS, views and hand-off folders, and
runs each block's sign-off with `--record` and every project check.
The main targets are below; [doc/flow.rst](doc/flow.rst) lists all of
them and the earlier CI times.

| Target | What it does |
|---|---|
| `make ci` | the test command |
| `make signoff` | both blocks to GDS, views, hand-off, sign-off and every check |
| `make flow-all` | one block from synthesis to GDS (`FLOW_VARIANT=south` for the derivative) |
| `make views`, `make handoff` | the hand-off views, and the hand-off folder from them |
| `make eco-metal` | a metal-only change on the spare cells of a routed release |
| `make power-breakdown` | the sign-off power by part, class, macro pin and clock domain |

## Tools and documents

The project needs the installed `signoff` command, which is its sign-off;
only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Verilator and KLayout, and the synthesis, layout,
simulation and equivalence tools listed with their versions, and the step
each runs, in [tools/README.rst](tools/README.rst).

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: link format, clocks, resets and flushes, data path, floorplan, clocking, spare cells, macro clock gates, dptx_south |
| [doc/interface.rst](doc/interface.rst) | ports, registers, handshakes and collisions |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan and how each is covered; the bench checks of 1.6 and 1.7; the macro access proof |
| [doc/integration.rst](doc/integration.rst) | notes for the top: placement, clocks, timing, power, views, scan, spare cells and ECO, the derivative, open items |
| [doc/releases.rst](doc/releases.rst) | each release, its figures and worst path, release 1.4 against 1.3, dptx_south against dptx |
| [doc/flow.rst](doc/flow.rst) | the test command, its times on CI, and the make targets |
| [handoff/](handoff/) | the hand-off views of `dptx`, and those of `dptx_south` in handoff/south/ |
| [tests/eco/](tests/eco/) | the metal-only ECO rehearsal's trial change and its gate-level form |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
