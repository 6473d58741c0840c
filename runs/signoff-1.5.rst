.. ======================================================================
.. signoff-1.5.rst
.. Clean make signoff and --release runs of release 1.5
.. ======================================================================

===========
signoff-1.5
===========

Release 1.5 adds the derivative ``dptx_south`` (specification, section 7)
beside the unchanged ``dptx``, and counts the power breakdown's macro
accesses from the enables at the clock edges. Both blocks were signed off
from clean clones, each with build/ empty and no pending row. This record
holds five runs: signoff-1.5-first on commit f71d358, signoff-1.5,
release-1.5 and release-1.5-south on commit 99fec04, which adds fault
cases for the cell report, the hold floor and the drop map, and
signoff-1.5-check, a later clean ``make signoff`` of the same commit whose
reports give the figures that the README states and this record did not
list.

Run signoff-1.5-first
=====================

``make signoff`` of commit f71d358 took 72 min 49 s beside other runs and
exited 0. It built both blocks from one netlist side by side, and each
block's sign-off ended::

    SIGNOFF PASS dptx: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS dptx_south: 30 passed; not applicable: frozen, antenna, levels, record

with rebuilt 13 of 13 and faults 4 of 4 for each, and every project check
passing on each layout. The cell report, the hold floor and the drop map
then had no fault case of their own, so each got one (commit 99fec04) and
the release was made again.

Run signoff-1.5
===============

``make signoff`` of commit 99fec04, in a fresh clone, took 40 min 37 s
with no other run on the machine and exited 0. ``dptx``'s final DEF has
release 1.4's MD5 (a7137fbf...), every file of handoff/ equalled its
rebuild, and its rows of runs/signoff.csv are those of run signoff-1.4.
``dptx_south``'s final DEF has the MD5 of run s6 and of run
signoff-1.5-first (deedc592...); its slacks by mode and corner, power,
drop, clock report, hold floor and spare reach, as given below, equal the
figures recorded for those runs. Each block's run wrote its rows of
runs/signoff.csv::

    SIGNOFF PASS dptx: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS dptx_south: 30 passed; not applicable: frozen, antenna, levels, record

The derivative's checks, from its sign-off log::

    PASS  rebuilt      13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  faults       4 of 4 items passed
    figures: ... cell_area_um2=4974.8 wire_length_um=2.2266e+05 power_mw=58.854 period_ns=1 setup_slack_ns=0.053075 hold_slack_ns=0.004048

Every project check passed on each layout, each with its fault case: the
floorplan check, the layout check, the pin check, the clock report, the
cell report, the census, the hold floor, the drop map, the power
breakdown, spare reach, scan shift, four-state, the view comparison and
the abstract comparison.

The derivative's figures are given below, each against the base block's
in the same run.

============================================  ==========================  ==========================
Figure                                        dptx                        dptx_south
============================================  ==========================  ==========================
setup, func, SS / TT / FF (ps)                +64.4 / +279.8 / +326.4     +53.1 / +293.8 / +341.6
hold, func, SS / TT / FF (ps)                 +41.9 / +19.4 / +4.7        +44.8 / +20.1 / +4.4
setup, shift, SS / TT / FF (ps)               +910.0 / +942.2 / +959.1    +897.4 / +934.9 / +951.8
hold, shift, SS / TT / FF (ps)                +35.6 / +16.5 / +4.0        +30.5 / +14.5 / +4.0
ls_clk insertion, SS / FF (ps)                257.8 / 156.3               299.3 / 178.7
ls_clk skew, SS / FF (ps)                     26.7 / 30.2                 42.9 / 32.2
static drop, VDD / VSS                        1.18% / 0.98%               1.27% / 1.34%
workload power at TT (mW)                     58.69                       58.85
standard cells in the power (mW)              8.99                        9.16
wire length (um)                              227,426                     222,656
hold buffers, of them above the hold floor    3,659, 191                  3,650, 325
repair buffers                                1,516                       1,472
utilization (sign-off)                        51.60%                      51.36%
spare reach, whole set / nearest (um)         12.48 / 11.72               13.52 / 12.48
============================================  ==========================  ==========================

The derivative's worst setup path at SS (+53.1 ps) runs from the slot
allocator's ``underrun_count[96]`` to ``underrun_count[127]``, a chain of
24 cells under one regional gate. Its capture register sees the clock at
252.2 ps and the launch register at 300.9 ps, 48.7 ps later, on a deeper
branch of the allocator's tree::

    u_gate_alloc.u_icg/GCLK     0.1770 (launch)  ... clkbuf_leaf_25__06656_  0.2999 -> CLK 0.3009
    u_gate_alloc.u_icg/GCLK     1.1532 (capture) ... clkbuf_leaf_34__06656_  1.2518 -> CLK 1.2522
                                                 0.0531   slack (MET)

The release keeps 30 ps, so the path was left as it is.

Runs release-1.5 and release-1.5-south
======================================

Both release runs were made on run signoff-1.5's build, side by side,
each against the runs/signoff.csv that run signoff-1.5 wrote::

    signoff run signoff/dptx.toml --release --out build/signoff/release
    signoff run signoff/dptx_south.toml --release --out build/signoff/release_south

Run release-1.5 (``dptx``) took 19 min 37 s and run release-1.5-south
(``dptx_south``) 19 min 10 s. Each passed every release bar::

    PASS  rebuilt      13 of 13 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS dptx: 31 passed; not applicable: frozen, antenna, levels

    PASS  rebuilt      13 of 13 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS dptx_south: 31 passed; not applicable: frozen, antenna, levels

Neither run changed runs/signoff.csv, which is committed as run
signoff-1.5 wrote it.

Run signoff-1.5-check
=====================

The README of release 1.5 gave figures of run signoff-1.5 that this
record did not list, and that run's build was not kept. ``make signoff
NUM_CORES=8`` of commit 99fec04 was therefore made again in a fresh clone,
with build/ empty and no other flow run on the machine. It took 38 min
10 s and exited 0. Both final DEFs have the MD5 of run signoff-1.5's,
a7137fbfdd84b478a1369bb0618140d1 for ``dptx`` and
deedc59230775b0ce1a436c69f7377d9 for ``dptx_south``, and the handoff
checksums are those given for releases 1.4 and 1.5: block GDS
d9f01c41bbed551a6d1c96373bf52da9 and merged GDS
7c4ab61bec812eb927299b3c4be8c7c8 for ``dptx``, block GDS
30ad27ac6237e629125fdedd194126ee and merged GDS
6477c61cceb798592a64d37497b84e62 for ``dptx_south``. The rows that its
sign-off runs wrote into the clone's runs/signoff.csv equal the committed
ones of both blocks. The clone stood without the locked limits beside it,
so sign-off's lock check compared nothing and was not applicable::

    SIGNOFF PASS dptx: 29 passed; not applicable: lock, frozen, antenna, levels, record
    SIGNOFF PASS dptx_south: 29 passed; not applicable: lock, frozen, antenna, levels, record

Every project check passed on each layout, each with its fault case, as
in run signoff-1.5. The figures below were read from this run's reports:
sign-off's report.json and timing tables, the floorplan and layout
checks, the pin check, the clock reports, the cell report, the power
breakdown, the spare reach and the hold floor.

===============================================  ===========================  ===========================
Figure                                           dptx                         dptx_south
===============================================  ===========================  ===========================
starting utilization (floorplan check)           47.91%                       47.62%
outline, core ratio (floorplan check)            103.140 x 152.550 um, 1.500  152.550 x 103.140 um, 1.500
M7 bands (layout check)                          1 band, 32.896 um of         4 bands, 49.408 um of
                                                 98.820 um                    148.230 um
SLVT cells on the final layout (layout check)    0 of 72,654                  0 of 72,727
pins (pin check against the released list)       802 shapes of 786 pins       812 shapes of 786 pins
signal pins on their sides (floorplan check)     784                          784
ls_clk flip-flops behind a regional gate         4,582 of 4,864 (94.2%)       4,582 of 4,864 (94.2%)
macro clock gate enables, setup at SS (func)     +536.8 ps, stream 0 read     +494.2 ps, stream 1 read
                                                 gate                         gate
macro clock gate enables, hold at FF (func)      +96.3 ps, stream 1 write     +100.0 ps, stream 2 write
                                                 gate                         gate
macro clock edges with an access, per us         1,293.6 of 1,293.6           1,293.6 of 1,293.6
power: assumed macros / views / cells (TT)       45.00 / 4.70 / 8.99 mW       45.00 / 4.70 / 9.16 mW
spare clusters (flip-flops out of the chains)    56                           50
placed cells without fill / spare cells          35,572 / 560                 34,333 / 500
repair buffers, of them at the ports             1,516, 740                   1,472, 740
spare reach, whole set / nearest                 12.48 / 11.72 um             13.52 / 12.48 um
coverage, lines / branches                       100% (741 of 741) / 100%     100% (741 of 741) / 100%
                                                 (280 of 280)                 (280 of 280)
mutants caught, all / control                    29 of 30 / 20 of 20          29 of 30 / 20 of 20
hold buffers above the hold floor                191 of 3,659                 325 of 3,650, 276 at macro
                                                                              pins
hold floor calibration spread, func / shift      9.0 / 10.2 ps                6.1 / 7.5 ps
DRC: judged violations / markers of stock rules  0 / 41,837 in 13 rules       0 / 48,629 in 13 rules
sign-off faults (the four cases of signoff-1.4)  4 of 4                       4 of 4, the same four
===============================================  ===========================  ===========================

Sign-off's DRC for ASAP7 runs the flow's KLayout deck on 36 of the die's
176 windows of 10 um, with the SRAM macros as black boxes taken as their
LEF pins, and counts apart, without judging them, the markers of the 13
rules that the kit's stock blocks break too (V2.M3.AUX.2, V5.M6.AUX.2 and
V7.M8.AUX.2 hold most of them). Its LVS extracts no devices: it holds
each cell's layout to the library's and traces the metal and vias to
every pin.
