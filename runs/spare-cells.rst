.. ======================================================================
.. spare-cells.rst
.. First layout with spare cells: runs sp1, sp1-signoff, sp1p and rf
.. ======================================================================

===========
spare-cells
===========

Release 1.3 carries spare cells for metal-only changes, by the rule of the
specification, section 5.5. These runs took the rule through the flow once,
before the release run, on the RTL and netlist of release 1.2 (unchanged).
Run sp1 became the release candidate: the release run (signoff-1.3) rebuilt
it from a clean clone.

Sites
=====

``scripts/spare_plan.py`` read the global placement of release 1.2
(3_3_place_gp.def of run signoff-1.2's build), 28,491 logic and flip-flop
cells, and wrote ``flow/spare_sites.txt``::

    python3 scripts/spare_plan.py --def 3_3_place_gp.def \
      --macro-lef fakeregfile_128x64.lef fakeregfile_64x64.lef \
      --cells-per-set 100000 --reach 12 --out flow/spare_sites.txt

The greedy cover took 53 sites, and the pruning of sites whose cells the
others also reach left 46, with every reference cell within 12.18 um of a
site. ``--cells-per-set 100000`` gives every site one set of the mix. Five
earlier attempts in the same session are not kept: a k-means of 29 sites
with sites added for reach (60 sites, some of them 2 um apart, and two
bugs in moving a site off a macro), then the cover before pruning.

Insertion
=========

Run sp1 was ``make place cts grt route eco final FLOW_VARIANT=sp1
NUM_CORES=8``, 4 min 43 s. The insertion reported 46 clusters, 460 cells
and 1,012 inputs tied (22 a cluster). Earlier starts under the same name
are not kept as runs. The first two stopped in the insertion: the
database calls the placement status FIXED "FIRM", and a do-not-touch
instance takes no new connection (ODB-0369), so the marks now come last.
The third stopped at the placement check and the fourth at the constraint
check after placement, both on the spare flip-flops' tied clocks, which
both checks now count apart. The fourth's continuation from the clock
tree was stopped when the placed DEF showed the flip-flops' clock pins
open: the insertion had tied only pins of signal type SIGNAL, and a clock
pin is of type CLOCK. It now ties both, and run sp1 started again from
the netlist.

The flow's own figures on the routed and extracted block, against release
1.2's trial r12d (the release layout) in brackets:

=========================  =====================  =====================
Stage log figure           sp1                    r12d
=========================  =====================  =====================
ECO func slow setup        +43.8 ps               +70.3 ps
ECO func fast hold         +5.1 ps                +5.0 ps
ECO shift fast hold        +3.9 ps                +4.7 ps
hold pads at the ECO       3,106, 358 taken out   3,230, 509 taken out
new cells in the ECO       1,021                  989
=========================  =====================  =====================

Sign-off figures
================

Run sp1-signoff was ``signoff run signoff/dptx.toml --only
slack,electrical,structure -D variant=sp1``: all three passed (36 of 36,
13 of 13 and 7 of 7 items). Structure raised no finding on the spare
cells, so the configuration needs no [[allow]] entry for them.

=====  ======  =========  =========  =========
Mode   Check   SS (ps)    TT (ps)    FF (ps)
=====  ======  =========  =========  =========
func   setup   +59.1      +285.5     +334.1
func   hold    +44.2      +20.0      +3.1
shift  setup   +906.0     +939.4     +957.4
shift  hold    +26.9      +11.2      +3.1
=====  ======  =========  =========  =========

The worst setup path at SS runs in the slot allocator from
``remaining[13]`` to ``source_count[7]`` through 26 cells, among them five
full adders of a carry chain, all on u_gate_alloc's branch. Release 1.2's
worst path was the frame counter's carry in the same unit (+78.0 ps).
Both are arithmetic chains of the allocator; the placement differs with
the spare clusters as obstacles, and this chain came out 19 ps shorter of
slack, above the 30 ps that the release keeps.

Run sp1p (``--only power -D variant=sp1``) gave 89.97 mW. ``make views
handoff`` on sp1 passed every view check and comparison. The clock reports
gave an ls_clk insertion of 271.2 ps at SS and 168.3 ps at FF, skew 34.0
and 24.1 ps, and 94.2% of the ls_clk flip-flops behind a regional gate.
The abstract equals release 1.2's but for the writer's stamp line (diff of
the two files), and ``make compare-lef`` against release 1.2's passed.

Cells and reach
===============

``make cell-report`` on sp1 counted 36,105 placed cells without fill, 460
of them spare cells (release 1.2: 35,488 without spares). ``make census``
with run sp1p's power: the spare cells take 53.65 um2, 0.051 uW of leakage
at TT and 0.599 uW at SS. ``make spare-reach`` on sp1's final DEF:

==================  =====  =======  ========
Unit                Cells  Nearest  Full set
==================  =====  =======  ========
stream readers      6123   14.32    15.30
packet reader       862    11.91    12.73
slot allocator      4689   11.60    12.52
crossbar stages     3702   11.58    12.33
RS encoders         5300   11.62    12.41
lanes               2919   12.24    13.19
FIFO control        5542   12.71    13.58
register port       2676   11.37    12.17
advance control     266    12.08    13.03
resets and gates    17     12.13    13.06
other               12     9.94     11.03
==================  =====  =======  ========

Nearest is the largest distance (um) from a cell of the unit to the
nearest spare cell, full set the largest distance within which one whole
set of the mix lies. Every cell has a spare within 14.32 um, under the
15 um aim. A whole set is within 15 um of every cell but a few of the
stream readers' in the channel, the worst at 15.30 um; within 15 um of
that cell lie an AO32, a flip-flop, an inverter, a NAND2 and a NOR2.
``make spare-reach-faults`` failed the check with an aim of 5 um and on
the DEF without its spare cells.

Checks and hand-off
===================

The CI flow checks and the layout checks ran on sp1. The floorplan check
first failed its chain trace, 6,079 of 6,125 scan flops, because the spare
flip-flops' tied scan inputs counted as stitched; it now counts spare
flops apart, and passed with 16 chains through all 6,079 functional
flip-flops. The constraint, placement, pin, early sign-off and equivalence
checks passed, and the equivalence checker found the placed netlist with
its spares equal to the RTL.

Run rf was ``signoff run signoff/dptx.toml --only rebuilt,faults`` on the
build of sp1 copied to the variant name base, with the hand-off files of
sp1 in handoff/: rebuilt passed 13 of 13, faults 3 of 3 (each fault's
check exited 2 and printed its failure).
