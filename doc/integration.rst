.. ======================================================================
.. integration.rst
.. Notes for the display engine top
.. ======================================================================

=====================================
aquamarine-dptx integration notes
=====================================

1 Placement
===========

The display engine top places four copies of ``dptx``, one for each output
connector, as a flat hard block of 103.140 by 152.550 um, with its core
2.160 um inside each edge (the specification, section 5.1). The PHY lanes
and ls_clk lie on the east edge, lane 0 in the north quarter. All other
pins lie on the west edge, where the pins of each stream sit level with its
FIFO macros. The display pipes should therefore reach the block from the
west.

The signal pins are M4 rectangles of 0.084 by 0.024 um on the die edge, on
a pitch of 0.096 um within a group. A group follows the port list of the
interface description, section 1, with bus bits rising from the south. The
table below gives the groups of run clock-closure by their span from the
south edge of the die, or by the centre of a single pin. Every release has
these pins. doc/pins.txt lists every pin shape of release 1.0, and from
release 1.2 on the floorplan places each signal pin at its listed shape
before global placement, so that no later change of the placement can
move a pin. ``make check-pins`` holds each new layout against the list.

=======================================  ====  =====  ================
Group                                    Pins  Edge   Position (um)
=======================================  ====  =====  ================
stream0 (valid, ready, data)             130   west   126.05 to 138.46
register port (``csr_*``), then reg_clk  76    west   114.82 to 122.04
reg_rst_n                                1     west   113.20
stream1                                  130   west   92.45 to 104.86
disp_clk                                 1     west   83.20
scan_en, scan_in, scan_out               33    west   74.40 to 77.50
stream2                                  130   west   59.04 to 71.45
ls_rst_n                                 1     west   58.00
disp_rst_n                               1     west   50.41
stream3                                  130   west   24.86 to 37.27
packet (valid, ready, data)              66    west   9.02 to 15.29
lane 0 (phy0_word, phy_lane_active[0])   21    east   115.49 to 117.43
lane 1                                   21    east   77.28 to 79.22
ls_clk                                   1     east   76.28
lane 2                                   21    east   73.25 to 75.19
lane 3                                   21    east   31.87 to 33.82
=======================================  ====  =====  ================

The block leaves one vertical M7 band to the top's display buses, over the
full die height from x = 20.816 um to x = 55.312 um (34.496 um). Its edges
lie on M7 tracks, and the 538 tracks strictly between them are a third of
the 1,612 M7 tracks over the outline, rounded up. It lies over the macro
columns and their channel, where the block needs the least vertical
routing. The band is laid as an M7 routing blockage before the power grid,
and no signal, clock or power shape of the block enters it (layout check
of run signoff-1.9). The LEF abstract has no M7 obstruction there. It
obstructs every other layer the block uses over the whole die, and M8 and
M9 along the grid's straps, so that it stays the same while the block's
own wiring changes. Release 1.9 widened the band from the 514 tracks
(22.400 to 55.296 um) of earlier releases, so its abstract opens M7 where
release 1.8's obstructed it, and its pins are those of release 1.8.
``make compare-lef LEF_REFERENCE=FILE`` holds a new abstract against an
earlier one: the pins must be equal, and no area that the earlier one
obstructs may be open.

2 Clocks and resets
===================

ls_clk (1.0 GHz) comes from the PHY transmit PLL, disp_clk (800 MHz) from
the display engine and reg_clk (250 MHz) from the register clock. The three
are asynchronous to each other and all crossings inside the block are
synchronized. ls_clk must run whenever reg_clk does, since accesses to the
ls_clk registers and accepted commits are answered by the ls_clk side.

Each clock has an active-low reset, which is synchronized into its domain.
The registers reset synchronously, so a reset takes effect only while its
clock runs. At power-up all three resets must be asserted together for at
least three reg_clk cycles (12 ns) while all three clocks run. Later, each
reset may be pulsed alone for at least three reg_clk cycles, with the
effects listed in the specification, section 3.3. The block needs no reset
sequencing between the domains. The resets are timed as asynchronous
inputs, as section 5.1 describes.

From release 1.4 each macro clock passes a gate of its own, which opens
only on an edge that accesses the macro (the specification, section 5.6).
Each stream FIFO and the packet FIFO have a write gate on disp_clk,
enabled by ``staged_valid``, and a read gate below the regional gate of
their reader, enabled by ``pop``. These are ten ICGx4 cells,
``u_stream_fifo0.u_write_gate`` to ``u_packet_fifo.u_read_gate``, and
scan_en opens them in shift mode as it does every clock gate of the block.
The write side of each FIFO also loads its staging register only on an
accepted word. Both changes lie inside the block, so the top sees no change
at the ports from them: the clock pins, the port registers and the budgets
of section 3 are those of release 1.3. Each gate hangs on the top of its
tree, so the macro clock pins lead the registers of their clock, and the
write pins lead by the most, as their gates take disp_clk ahead of its
tree. The table below gives the range of the latest clock arrival at each
group of sinks, from the clock reports of run signoff-1.4.

============================  =====  ==============  ==============
Sinks                         Pins   SS (ps)         FF (ps)
============================  =====  ==============  ==============
ls_clk macro pins (read)      9      231.2 to 245.9  126.2 to 140.1
ls_clk registers              4,864  231.9 to 257.8  136.5 to 156.3
disp_clk macro pins (write)   9      191.0 to 224.1  113.9 to 127.6
disp_clk registers            847    238.5 to 248.8  135.6 to 143.7
============================  =====  ==============  ==============

3 Timing
========

A port budget is the external delay with which the block was closed, that
is the share of the cycle left to the top outside the pin. The minimum
external delay is 0 on all ports. The functional budgets are listed below.

===========  ======================================  ==========  ===========
Clock        Ports                                   Input (ps)  Output (ps)
===========  ======================================  ==========  ===========
disp_clk     stream and packet ports                 560         560
reg_clk      register port                           2,000       2,000
ls_clk       PHY lanes                               none        400
chain clock  scan_in[i] and scan_out[i] (section 6)  500         500
===========  ======================================  ==========  ===========

Each budget counts from the mean clock arrival at the port registers of its
clock, not from the clock pin. The top therefore brings each clock to the
block's pin one mean insertion delay ahead of the clock at the top's
registers, as section 5.2 describes for the views.

The mean arrivals at the port registers, in ps, are given below. Sign-off's
clock check measured them on the routed layout of release 1.4 (run
signoff-1.4) with extracted parasitics, and held each port register within
the skew that its port allows. The means of release 1.3 (run signoff-1.3)
are given beside them, since a top balanced to release 1.3 must move its
clocks by the difference.

=========  ==============  =======  =======  =======  ============  =====================
Clock      Port registers  SS mean  TT mean  FF mean  SS port skew  SS / FF mean of 1.3
=========  ==============  =======  =======  =======  ============  =====================
ls_clk     110             231.8    173.4    140.8    10.1          246.4 / 153.7
disp_clk   628             230.8    168.9    134.8    4.7           252.3 / 152.3
reg_clk    329             243.2    181.8    147.1    4.7           245.8 / 150.2
=========  ==============  =======  =======  =======  ============  =====================

The disp_clk and reg_clk trees are delayed to the mean ls_clk insertion,
and the three means lie within 12.4 ps of each other at SS and 12.3 ps at
FF. Against release 1.3 every mean came earlier. The disp_clk mean moved
the most, 21.5 ps at SS and 17.5 ps at FF, the ls_clk mean 14.6 ps and
12.9 ps, and the reg_clk mean 2.6 ps and 3.1 ps. The clock report of run
signoff-1.4 takes the latest ls_clk arrival at each flip-flop and macro
clock pin, late derate included. It runs from 231.2 ps to 257.8 ps at SS
(a macro read pin of stream 1 to u_gate_alloc) and from 126.2 ps to
156.3 ps at FF, with the same ends. Both corners meet the specification's
350 ps of insertion and 80 ps of skew, with 26.7 ps of skew at SS and
30.2 ps at FF.

4 Power
=======

The block's supply pins are its M9 straps of VDD and VSS, fed by the top.
M8 and M9 carry power only. The table below gives the wide straps of run
clock-closure in um, with the strap centres measured from the die origin.

=====  ==========  =====  =====  ==================  ==================
Layer  Direction   Width  Pitch  VSS centres         VDD centres
=====  ==========  =====  =====  ==================  ==================
M8     horizontal  1.600  10.8   y = 4.16 to 144.56  y = 6.76 to 147.16
M9     vertical    1.600  10.8   x = 4.16 to 90.56   x = 6.76 to 93.16
=====  ==========  =====  =====  ==================  ==================

The 14 M8 straps of each net span the core width, and the 9 M9 straps the
core height from y = 2.151 um to 150.399 um. Below them, each net has
followpin rails of 0.018 um on M1 and M2, vertical M5 straps of 0.216 um
on a 2.16 um pitch and horizontal M6 straps of 0.416 um on a 5.4 um pitch.
The M5 straps pass over the macros and join their M4 supply rails, and the
stacks from M5 to M8 stay out of the M7 band. Release 1.1 widened the M6
straps from 0.288 um and added the M7 straps in the table below, which
stand just outside the band over M5 straps of their own net and join every
M6 strap there to the M8 straps. The M8 and M9 straps and the supply pins
are those of release 1.0.

=====  ======================  =====  ===========  ===========
Layer  Place                   Width  VSS centre   VDD centre
=====  ======================  =====  ===========  ===========
M7     west of the band        0.544  x = 17.580   x = 18.660
M7     east of the band        0.544  x = 56.460   x = 57.540
=====  ======================  =====  ===========  ===========

The M7 straps run over the core height and carry the block's own supply
only. The top must keep its M7 routing out of them as it does out of the
rest of the block outside the band.

The specification, section 5.4, defines the block's static drop as the drop
from its M9 supply pins to the cells, with 5 mW for each macro added to the
power of the workload, and holds it to 3% of the supply on each rail. The
sign-off power of run signoff-1.4 over the bench workload at TT is split
below by part.

===============================================  ==========
Part                                             Power (mW)
===============================================  ==========
assumed macro power, 5 mW for each of 9 macros   45.00
the macros' own Liberty power                    4.70
standard cells                                   8.99
total                                            58.69
===============================================  ==========

Release 1.3 took 89.97 mW (run signoff-1.3), of which 35.30 mW was the
macros' own power (the specification, section 5.6). Their views charge
every edge of a clock pin, and from release 1.4 the macro clock pins see
1,293.6 edges per microsecond of the workload, each with an access, which
take 3.48 mW.

Run signoff-1.4 analysed the drop at TT with every M9 strap of the net as
an ideal source and the power above. The worst drop is 1.18% of the
0.70 V supply on VDD (8.29 mV) and 0.98% on VSS (6.87 mV), both at the
rails of u_stream_fifo0.u_ram_high. Release 1.3 had 1.91% and 1.61%,
release 1.2 1.91% and 1.65%, release 1.1 1.91% and 1.60%, release 1.0
2.89% and 2.49%.

The drop peaks at the macros under the M7 band because they draw most of
the current and no stack joins M8 to M6 inside the band. Their current
comes down through the stacks and the M7 straps beside the band and then
runs sideways along the M6 straps and down the M5 straps to the macros' M4
rails. In release 1.0 the M6 straps lost 12.8 of the 20.2 mV of VDD at the
worst macro (record ir-grid). With 7.5 mW for each macro, the project's own
analysis of the layout of release 1.1 (``make ir-map IR_MACRO_MW=7.5``,
not a sign-off figure) gives 2.43% on VDD and 2.01% on VSS. The drop of the
top's grid up to the M9 pins is not part of these figures and falls under
the top's own budget.

5 Views
=======

From release 1.3 on, the hand-off views of the current release are
committed in the folder handoff/, and sign-off's rebuilt check holds each
file there against the one that a clean build writes. ``make views``
writes the views from the routed database, checks each one in a fresh
session, compares the functional timing views with the routed block and
copies the clock reports; ``make handoff`` then writes the hand-off folder
from them into build/handoff. The table below lists what the top takes
from handoff/.

========================================  ===============================================
File in handoff/                          Contents
========================================  ===============================================
``dptx.gds.gz``                           the block's GDS, gzipped, with the kit's
                                          standard cells as empty cells of their names
``dptx.lef``                              abstract with fixed obstructions, M7 band open
``dptx.v``                                netlist without taps, fillers and decaps
``dptx_ss_func.lib`` and five more        timing view of each corner (SS, TT, FF) and
                                          mode (func, shift)
``dptx_func.sdc``, ``dptx_shift.sdc``     port constraints of each mode for the top
``clock_report_slow.rpt``, ``_fast``      ls_clk insertion and skew by regional gate,
                                          and the macro clock pins against the
                                          registers, at SS (slow) and FF (fast)
========================================  ===============================================

The GDS holds the block's own shapes: its wiring, vias, pins and the
placements of its cells. The kit's standard cells stand in it as empty
cells of their own names, so that the top fills them from its own copy of
the kit when it streams out, as the block's own merge does; the hand-off
thus copies none of the kit's cell layouts, and the merged GDS, kit cells
included, is not committed. The block GDS is written without time
stamps, so that a rebuild of the same layout gives the same bytes. The
parasitics of each corner (``dptx_ss.spef`` and the others, 36 MB each)
are not committed; ``make views`` writes them into build/views.

``make handoff`` (scripts/gds_block.py) also writes the merged GDS once
without time stamps and gives the MD5 of both in
build/handoff/gds_checksums.txt; the flow's own merged GDS carries time
stamps. For release 1.4 (record signoff-1.4) the block GDS has the MD5
d9f01c41bbed551a6d1c96373bf52da9 before compression and the merged GDS
7c4ab61bec812eb927299b3c4be8c7c8; run signoff-1.5 rebuilt the block GDS
with the same MD5, and run signoff-1.5-check both. handoff/south/ holds
the same set of 13 files for ``dptx_south``, each named and its cell
called ``dptx_south`` (section 8), under the rebuilt check of
signoff/dptx_south.toml. Its block GDS has the MD5
30ad27ac6237e629125fdedd194126ee before compression and its merged GDS
6477c61cceb798592a64d37497b84e62 (run signoff-1.5; the record gives them
for run signoff-1.5-check, which rebuilt the same final DEF). Run
signoff-1.6 rebuilt all four with the same MD5s.

5.1 Timing views
----------------

There is a Liberty view for each corner (SS, TT and FF) and each mode (func
and shift), and each is written in a session of its own. With several
corners loaded in one session the fast view took the slow clock-to-output,
which hides hold at the top. Each view is written from a copy of its mode's
SDC without the set_driving_cell lines, because the writer counts an input's
driving cell into every arc from that input. Both modes hold scan_en as
sign-off does, so scan_en has no arcs. The inputs csr_wdata[31:24] reach no
cell and have none either.

The setup and hold checks of the views carry the block's 5% derates, but
their clock-to-output arcs carry none. The top derates the block's cell
delays by 5% early and late, as it does its own cells for sign-off, and then
sees the block's clock-to-output as the block itself does.

The three resets are asynchronous. The block bounds the path from each reset
pin to its synchronizer to 1 ns without clock latency and checks no hold on
it. A view cannot hold such a bound, so its setup arcs on the resets count
the clock insertion instead. The top keeps the resets asynchronous, with no
hold check and a bound of its own on the wires to the pins.

In shift mode one clock stands on all three clock pins, and the writer
relates every arc of the shift views to ls_clk. The top must therefore bring
the scan clock to the three pins together, as the specification assumes in
section 5.3. On the routed layout of release 1.4 (``make views-compare
COMPARE_MODES="func shift"`` after run signoff-1.4) the hold checks of the
disp_clk and reg_clk ports (618 inputs) and the latest clock-to-output of
their outputs (41) came out 48.2 to 48.7 ps above the block's own at SS and
25.3 to 25.5 ps above at FF, which errs on the safe side. Release 1.3's
layout had given 48.1 to 48.7 ps and 25.3 to 25.6 ps, release 1.2's 48.2
to 48.8 ps and 25.3 to 25.6 ps. The ls_clk ports and the setup and
earliest figures agreed within 0.5 ps.

No port path of the block starts or ends at a register file macro, so no
port arc rests on the macros' typical Liberty. Where the minimum periods of
the views rest on paths through the macros, they are estimates at SS and FF.

5.2 Port constraints
--------------------

The block's own SDC files do not suit a top. Once the clock tree is built
they set each budget against a register inside the block, and they derate
the block's cells and bound the crossings between its clocks. For each mode
the views therefore carry an SDC for the block's ports alone, written from
the mode's SDC. It holds the clocks on the clock pins with their periods and
uncertainties, the mode's value of scan_en, a budget on every data port, the
exceptions of the resets and the 4 fF output load the block was closed
with. The block was also closed with its inputs driven by BUFx4, which the
SDC leaves out, since the views take the top's own slews.

Each clock edge in this SDC stands for the mean clock arrival at the block's
registers, and each budget is the top's share of the cycle at its port, as
section 3 describes. The arcs of the views count from the clock pins and
hold the block's insertion. A top that brings each clock to the pins one mean
insertion ahead of its own registers therefore meets the arcs of the views
whenever it keeps to the budgets. Timed against the views with each clock
ideal at its pin, the budgets leave out the insertion and look short by that
much.

5.3 Comparison with the routed block
------------------------------------

``make views`` compares the functional views at SS and FF with the routed
block. The block is timed on its routed database with the view's SPEF under
the mode's SDC. The view is timed as a cell in a wrapper under the port SDC
of section 5.2, with the 5% derates of section 5.1. Both sides take each
clock ideal at its pin. For every input the comparison takes the latest and
earliest arrival that its setup and hold checks allow, and for every output
its latest and earliest arrival. A figure fails when the two sides differ by
more than 2 ps or when only one side has it. The setup figures of the resets
are listed but not compared, for the reason given in section 5.1.

The table below gives the worst differences of run signoff-1.4, view minus
block, in ps. The counts are the ports compared.

======  =============  ============  ===================  =====================
Corner  Setup (631)    Hold (631)    Latest output (138)  Earliest output (138)
======  =============  ============  ===================  =====================
SS      -0.06          -0.01         +0.60                -0.49
FF      -0.04          0.00          +0.27                -0.20
======  =============  ============  ===================  =====================

What remains is the view's interpolation over load and slew.
``make check-views-faults`` shifts a setup check, a hold check and the late
and early clock-to-output of two outputs by 5 ps in a copy of the SS
functional view, and passes only if the comparison fails on each of them.
The shift views are compared only on request, with
``make views-compare COMPARE_MODES="func shift"``, which gave the figures of
section 5.1.

5.4 Clock reports
-----------------

``make views`` copies the slow and fast reports of ``make clock-report`` into
the views, and runs it first when a report is missing or older than the
routed layout. It prints every PASS and FAIL line of both reports. A FAIL
line fails ``make views``, once every view is written and checked. On the
layout of run layout-base the slow report failed on an ls_clk insertion of
398.6 ps against the specification's limit of 350 ps, and ``make views``
failed with it. From release 1.4 the reports also list the macro clock
pins of ls_clk and disp_clk against the registers of the same clock
(section 2). In run signoff-1.4 both reports passed, with an insertion of
257.8 ps at SS and 156.3 ps at FF, and handoff/ holds them.

6 Scan
======

All flip-flops of the block are scan flip-flops, 6,079 in release 1.4 as
in release 1.3, stitched after placement into 16 chains from
``scan_in[i]`` to ``scan_out[i]``. A chain holds the flip-flops of one
clock only. The chains are stitched by location, so their order and
lengths follow each release's placement, and the tester's patterns must be
made for the release at hand. The table below gives the chains of release
1.4 (run signoff-1.4, flow report scan_chains.rpt). The ls_clk and reg_clk
chains have the lengths of release 1.3, while the disp_clk chains 13 and 14
changed from 424 and 423 to 425 and 422 flip-flops, so that chain 13 now
inverts and chain 14 does not. The 56 spare flip-flops are on no chain
(section 7).

=====================  ========  =====  ========
Chains                 Clock     Flops  Inverted
=====================  ========  =====  ========
3, 9                   ls_clk    375    yes
0 to 12 but 3 and 9    ls_clk    374    no
13                     disp_clk  425    yes
14                     disp_clk  422    no
15                     reg_clk   368    no
=====================  ========  =====  ========

ASAP7's scan flip-flop has only an inverted output, so a chain of odd
length delivers at ``scan_out[i]`` the complement of what entered at
``scan_in[i]``.

In shift mode the chip's clock controller drives one scan clock into
ls_clk, disp_clk and reg_clk at the same time and holds scan_en at 1, which
also holds the clock gates open. The shift SDC gives the scan clock a
period of 10 ns with 100 ps of setup and 25 ps of hold uncertainty. The
tester drives the scan inputs and samples the scan outputs within 3 ns of
the mean scan clock arrival at the registers, with a minimum of 0, and the
functional ports take the same window. Since shift mode times the three
clock trees as one clock, any skew between the three clock pins adds to
the hold of the paths between the domains. Both modes hold scan_en
constant, and no change of it is timed.

7 Spare cells and metal-only changes
====================================

From release 1.3 on the block carries spare cells by the rule of the
specification, section 5.5: in each cluster a scan flip-flop, two
inverters, a buffer, NAND2, NOR2, AOI22, AO32 and XOR2 of the RVT flavour,
and the TIELO that ties all their inputs. Release 1.4 has 56 clusters, 560
cells in all (504 spares and 56 ties), against 46 clusters and 460 cells in
release 1.3. Its sites were planned again with a cover of 11.5 um on the
global placement of run g14a, an early layout of the release. They sit
FIXED in the standard-cell rows west of the M7 band, in the channel under
it and east of it, never on a macro. ``dptx_south`` has 50 clusters, 500
cells, at sites of its own (section 8.3).

A late functional fix is made on them by ``make eco-metal``, from the
routed database of the release and the changed RTL (flow/eco.mk,
flow/eco_metal.tcl). The base layers, the pins and the outline stay as
released, so the top's floorplan, abstract and power connection stay
valid; the wiring of the touched nets changes, and with it the timing
views, which the top takes again with the changed release. A spare
flip-flop that a fix uses joins the clock branch of the logic it serves
and stays out of the scan chains unless the fix also stitches it, and
the tester's patterns must then be made for the changed chains.

7.1 Reach
---------

The reach is measured on the routed layout by unit (``make spare-reach``).
The table below gives it for release 1.4 (run signoff-1.4). Nearest is
the largest distance from a cell of the unit to the nearest spare cell,
whole set the largest distance within which one whole set of the mix
lies.

=================  =====  ==================  ==============
Unit               Cells  Nearest spare (um)  Whole set (um)
=================  =====  ==================  ==============
stream readers     6,047  11.43               12.48
packet reader      827    11.07               11.95
slot allocator     4,405  11.32               12.36
crossbar stages    3,712  11.35               12.19
RS encoders        5,251  11.03               11.92
lanes              2,881  11.72               12.48
FIFO control       5,438  11.00               12.05
register port      2,647  10.15               10.98
advance control    249    11.15               11.96
resets and gates   17     10.55               11.41
other              1      6.92                7.81
=================  =====  ==================  ==============

A whole set lies within 12.48 um of every cell outside the macros and the
nearest spare within 11.72 um, against the specification's aim of 15 um.
The one cell under "other" is one that the reach script could not trace
to a unit by its name or its connections. On ``dptx_south`` (``make
spare-reach FLOW_VARIANT=south``, run signoff-1.5) a whole set lies within
13.52 um of every cell and the nearest spare within 12.48 um.

7.2 Metal-only ECO
------------------

``make eco-metal`` makes a functional change on the spares of a routed
release without adding, moving or removing any instance. It runs six
steps:

1. it reads the routed database and the changed RTL's netlist, and stops
   unless the patch brings exactly the registers that the changed netlist
   adds;
2. it maps each gate of a gate-level patch onto the nearest free spare of
   its kind;
3. it disconnects the old connections and joins the new nets;
4. it reroutes only the touched nets, then stops if any instance changed;
5. it extracts the parasitics;
6. it times both modes at the slow and fast corners.

The gate-level patch is written by hand from the RTL change (section 9.1,
item 14). A change is judged with its own sign-off
configuration, signoff/dptx_eco.toml (signoff/dptx_south_eco.toml for
``dptx_south``), which adds the frozen check of the base layers, the pins
and the outline against the start::

    signoff run signoff/dptx_eco.toml -D variant=NAME -D start=base \
      -D design=build/flow/eco/NAME/design.json -D synth=build/flow/eco/NAME/synth/dptx.v \
      --only ... --out build/signoff/NAME

Every guard of ``make eco-metal`` that a patch can trip has a fault case,
twelve in all, and ``make eco-metal-faults`` passes only if each case stops
the change with its own code and writes no database. The guards FLW-0976
(a register without a driver) and FLW-0983 (an instance changed by the
routing) have none (section 9.1, item 15).

7.3 Rehearsals
--------------

The rehearsal takes a deliberate trial change (tests/eco/trial.patch, not
a fix, kept outside the released RTL): each lane framer gets a register
and leaves the first block after reset without its sync header mark, four
flip-flops and sixteen gates in the east half. Its gate-level form is
tests/eco/trial.eco. The record eco-rehearsal gives every run.

On the release 1.4 build (run eco14) the change used 20 spares in four
clusters by the lanes, touched 35 nets and added 90 um of wire and 134
vias, and left every flow slack within 0.9 ps. Sign-off's frozen check
against the release layout, with base layers, pins and outline kept,
passed with no cell added, removed, resized or moved. Equivalence with
the changed RTL's netlist, the RTL check against the changed RTL, slack in
both modes at every corner, electrical, clocks, structure, crossings,
placement, routing, DRC, LVS and the constraint checks passed too: 21
checks (run eco14-signoff, SIGNOFF PARTIAL since the release's own checks
were left out). Power and drop were not run, since their workload is the
locked bench, which fails on the changed function (run eco13-signoff;
section 9.1, item 16). Not run either: the bench, coverage,
mutants and gate simulation, for the same reason, and rebuilt, faults,
record and goals, which belong to the release. The rehearsal passed at
the first attempt on release 1.3 and again on release 1.4, and ``make
eco-metal-faults`` saw all twelve fault cases stop with their own codes on
the release 1.4 build (run eco14).

On ``dptx_south`` (run eco-south, on a work-tree build whose final DEF has
the MD5 of run signoff-1.5's) the same change used 20 spares in four
clusters by the lane framers and touched 33 nets, ``make eco-metal-faults``
saw all twelve cases stop, and run eco-south-signoff passed the same 21
checks, frozen, equivalence, DRC and LVS among them, with power and drop
left out for the same reason. Runs eco-south-1.7 and eco-south-1.7-signoff
repeated it in the clone of run signoff-1.7, on the sign-off build itself,
with the same clusters, nets and timing and the same 21 checks passed.

8 Derivative dptx_south
=======================

``dptx_south`` is the same block for a top whose PHYs lie south of the
transmitters, so that the four copies stand side by side along that edge
(the specification, section 7). It has the netlist, function, clocks,
modes, ports and budgets of ``dptx`` in a landscape outline of 152.550 by
103.140 um, with its core 2.160 um inside each edge. Its views carry the
cell name ``dptx_south`` in the abstract (``MACRO dptx_south``), every
Liberty view, the netlist's module, the SPEF and the GDS top cell, so a
top cannot bind one block's view to the other's instance. They stand in
handoff/south/, and sign-off's rebuilt check of signoff/dptx_south.toml
holds them against each clean build.

8.1 Pins and abstract
---------------------

Every pin that ``dptx`` has on its west edge is on the north edge, and
every pin on its east edge on the south edge. The signal pins are M5
rectangles of 0.024 by 0.084 um on the die edge, two M5 tracks apart
within a group and clear of the M5 supply straps' tracks inside the core.
doc/pins_south.txt lists every pin shape, scripts/pin_plan.py writes it,
and ``make check-pins FLOW_VARIANT=south`` holds a layout to it. The
groups are given below by their span from the west edge of the die.

=======================================  ====  =====  ================
Group                                    Pins  Edge   Position (um)
=======================================  ====  =====  ================
stream0 (data, valid, ready)             130   north  2.75 to 20.12
stream1                                  130   north  21.13 to 38.51
register port (``csr_*``), then reg_clk  76    north  63.23 to 73.26
reg_rst_n                                1     north  73.36
disp_clk, disp_rst_n, ls_rst_n           3     north  74.36 to 74.56
scan_en, scan_in, scan_out               33    north  75.56 to 79.93
packet (data, valid, ready)              66    north  104.41 to 113.10
stream2                                  130   north  114.11 to 131.48
stream3                                  130   north  132.49 to 149.82
lane 0 (phy0_word, phy_lane_active[0])   21    south  19.31 to 22.19
lane 1                                   21    south  56.36 to 59.20
ls_clk                                   1     south  76.28
lane 2                                   21    south  93.47 to 96.01
lane 3                                   21    south  130.48 to 133.02
=======================================  ====  =====  ================

The block leaves four full-height vertical M7 bands to the top's display
buses, from x = 0.784, 27.472, 113.040 and 139.728 um, 12.736, 12.800,
12.800 and 12.800 um wide. Their edges lie on M7 tracks, and the 795
tracks strictly between them are a third of the 2,384 M7 tracks over the
outline, rounded up. Each lies over a stream macro column and its halo.
As in ``dptx``, no block shape enters them, the abstract obstructs every
other layer the block uses over the whole die and M8 and M9 along the
grid's straps, and its supply pins are the M9 straps, here 103.14 um
long. Release 1.9 widened the bands from 772 tracks (four bands of 12.352
um), and its pins are those of release 1.8.

8.2 Clocks
----------

ls_clk enters at the middle of the south edge, disp_clk and reg_clk on the
north edge. The clock trees are built as in ``dptx`` from a trunk that
starts at the south pin, so the arrivals differ from the base block's. The
mean arrivals at the port registers of run signoff-1.5, against which the
port budgets of section 3 count, are given below in ps, with those of
``dptx`` in the same run.

=========  =======  =======  =======  =====================
Clock      SS mean  TT mean  FF mean  SS / FF mean of dptx
=========  =======  =======  =======  =====================
ls_clk     263.5    197.4    160.1    231.8 / 140.8
disp_clk   256.1    187.5    149.3    230.8 / 134.8
reg_clk    262.5    195.2    156.8    243.2 / 147.1
=========  =======  =======  =======  =====================

A top that holds both blocks must therefore give each its own clock
balance: every mean of ``dptx_south`` lies 19 to 32 ps later at SS. The
worst port-register skew against its mean is 17.5 ps at SS. The clock
reports in handoff/south/ give the latest arrival at each group of sinks,
as below.

============================  =====  ==============  ==============
Sinks                         Pins   SS (ps)         FF (ps)
============================  =====  ==============  ==============
ls_clk macro pins (read)      9      263.4 to 280.8  146.6 to 158.7
ls_clk registers              4,864  256.4 to 299.3  151.8 to 178.7
disp_clk macro pins (write)   9      201.0 to 245.4  111.1 to 135.6
disp_clk registers            847    268.3 to 276.3  150.8 to 158.9
============================  =====  ==============  ==============

The ls_clk insertion is 299.3 ps at SS and 178.7 ps at FF, the skew 42.9
ps and 32.2 ps, within the specification's 350 ps and 80 ps, and 94.2% of
the ls_clk flip-flops are behind a regional gate.

8.3 Scan, spares and power
--------------------------

The 16 chains are stitched on the derivative's own placement in columns,
so their order differs from ``dptx``'s, and the tester takes the chain
lists of this layout. The block has 50 spare clusters at sites of its own
(flow/spare_sites_south.txt), under the rule of section 7. Its workload
power and drop are given in the README, from run signoff-1.5.

9 Open items
============

Both blocks of release 1.9 are signed off (releases, section 2). Releases
1.6 to 1.8 change the bench, the fault cases and the proofs and not the
layouts: run signoff-1.8 rebuilt both with release 1.5's final DEFs. In
run signoff-1.8 each met every check of the layout in both modes and at
all three corners, ``make views`` and
``make handoff`` passed for each, and sign-off found every file of
handoff/ and handoff/south/ equal to the clean build's. ``dptx`` is
unchanged from release 1.4. Release 1.4 has
the pins, outline, band, grid and macro places of release 1.3, and its
abstract equals release 1.3's (``make compare-lef``). Its scan chains and
mean clock arrivals at the port registers differ from release 1.3, as
sections 3 and 6 give. The macro clock gates change nothing at the ports
(section 2). No item of sign-off is open and none is pending.

9.1 Listed weaknesses
---------------------

The weaknesses below were found and are listed rather than fixed. Items 1
to 18 and 25 to 29 hold for both blocks, which share the RTL, the
netlist, the bench, the flow and the views' writer, except items 3, 12, 13
and 18, which concern ``dptx`` and its earlier releases; items 19 to 24
hold for ``dptx_south`` alone. Items 4, 8 and 24 were closed by release
1.7 and item 26 by release 1.8, and they keep their numbers. Each gives its reason and the record or run behind
it.

1. The SRAM views are typical only, so figures on paths through the
   macros are estimates at SS and FF, in both blocks (section 5.1).
2. Sign-off's DRC for ASAP7 runs the flow's KLayout deck on 36 of the
   die's 176 windows of 10 um, with the SRAM macros as black boxes, and
   does not judge the markers of 13 rules that the kit's stock blocks
   break too: 41,837 of them in ``dptx`` and 48,629 in ``dptx_south`` (run
   signoff-1.5-check). Its LVS extracts no devices. No DRC of every rule
   over the whole die was run.
3. Most of the power saving of release 1.4, 30.60 mW of the 31.28 mW, is
   a figure of the macro views, which charge the same clock-pin energy on every edge whatever
   the enables; a memory with its own enable-gated clock would not have
   spent it in release 1.3 (records power-1.3 and power-1.4; releases,
   section 6.5).
4. Closed in release 1.7 (section 9.2).
5. The mutant on a clock gate's test enable was set aside by sign-off,
   not caught (run signoff-1.4).
6. The one surviving mutant is equivalent (design review, section 3), so
   no test can catch it (run signoff-1.4: 29 of 30 caught).
7. A commit acknowledged within 3 ls_clk plus 2 reg_clk cycles (11 ns) of
   the fall of ls_rst_n is lost, and software must commit again after the
   reset when it cannot order the two. The window is 1 ns shorter than
   the specification's minimum ls_rst_n pulse of 12 ns, so the rule that
   a commit acknowledged after ls_rst_n rose is in effect holds only while
   that minimum holds (interface description, section 3.3; checked in
   every bench run).
8. Closed in release 1.7 (section 9.2).
9. The shift-mode views relate every arc to ls_clk, which makes the
   disp_clk and reg_clk ports' hold and latest output pessimistic: 48.2 to
   48.7 ps at SS and 25.3 to 25.5 ps at FF on release 1.4 (section 5.1,
   after run signoff-1.4). The derivative's shift views have the same
   cause; their figures were not measured.
10. The repair buffers were not brought to their floor (records
    repair-need and repair-trials), open since release 1.2: three attempts
    to take them out of the routed block failed. Release 1.4 has 1,516
    (740 at the ports), ``dptx_south`` 1,472 (740 at the ports; runs
    signoff-1.5 and signoff-1.5-check).
11. The hold floor rests on placement estimates corrected per endpoint,
    with a calibration spread of up to 10.2 ps on release 1.4's layout and
    7.5 ps on ``dptx_south``'s (hold floors of run signoff-1.5-check).
12. Hold buffers above the floor: 191 of the 3,659 hold buffers of
    release 1.4 still reach only endpoints that meet hold without them, up
    from 124 in release 1.3 (runs signoff-1.3 and signoff-1.4).
13. Every mean clock arrival at the port registers of release 1.4 came
    earlier than in release 1.3, disp_clk by 21.5 ps at SS and 17.5 ps at
    FF (section 3, runs signoff-1.3 and signoff-1.4), so a top balanced to
    release 1.3 must move its clocks; the scan chains' lengths and order
    follow the new placement (section 6).
14. The gate-level patch of a metal-only change is written by hand from
    the RTL change; no tool here computes it. The equivalence of the
    changed layout with the changed RTL is what proves it (record
    eco-rehearsal). This holds for both blocks.
15. The guards FLW-0976 and FLW-0983 of the metal-only ECO have no fault
    case and have not been seen to fail, as no patch can trip them
    (Tools, section Guards of the metal-only ECO; run eco14).
16. The rehearsal could not measure the changed layout's power and drop,
    on either block: sign-off takes their activity from the locked
    bench's workload, which fails on the changed function by design
    (record eco-rehearsal, runs eco13-signoff, eco14-signoff and
    eco-south-signoff).
17. A spare flip-flop that a fix uses stays out of the scan chains unless
    the fix also stitches it, so it is not tested by the scan patterns
    (specification, section 5.5).
18. Release 1.1's worst setup path lost 76.9 ps against release 1.0 when
    the repairs traded eight of its LVT gates for RVT (record
    setup-path); why the grid change altered the placement improvement
    step that started the divergence was not found.
19. The macro offsets of ``dptx_south`` that let the pins route (1.566 um
    for R0 and 0.756 um for MY within the 2.16 um strap period) were taken
    from the base block's clean layouts and one failed run (s3), not from
    a rule of the kit; a third offset was not tried (record
    south-floorplan).
20. Its mean clock arrivals differ from the base block's by up to 32 ps,
    so a top that holds both must balance each block's clocks on its own
    (section 8.2, run signoff-1.5).
21. The four-state runs take the synthesized netlist and the RTL, which
    the two blocks share; the routed netlists' scan outputs are unknown
    after reset by design (scan flops have no reset), so the derivative's
    own layout is not four-state checked (run signoff-1.5).
22. The outer macro columns of ``dptx_south`` are fed from one band edge
    only, and their drop (1.34% on VSS) is the highest of the block (run
    signoff-1.5; specification, section 7.5).
23. 325 of its 3,650 hold buffers reach only endpoints that meet hold
    without them (hold floor), against 191 in the base block; 276 of them
    are at macro pins (runs signoff-1.5 and signoff-1.5-check).
24. Closed in release 1.7 (section 9.2).
25. The macro access proof (design review, section 7.1) rests on the
    macro's simulation model for one fact that the kit does not state:
    the read data holds on a read clock edge without ``ren_in``. The
    kit's Liberty names no enable for the read, and its Verilog model of
    that name has other pins. The proof also compares functional mode
    only (``scan_en`` at 0) and does not look for glitches on the gated
    clocks (Tools, section Macro access proof). Since release 1.8 the
    claim on the final netlists rests on sign-off's equiv against the
    synthesized netlist, and the power-up state of a cloned clock gate's
    latch is judged by neither check (design review, section 7.1).
26. Closed in release 1.8 (section 9.2).
27. The flush bound of 18 cycles after a disp_rst_n fall and the spread
    of 125 to 128 words are exact for ideal synchronizers at the clock
    periods of the specification; a synchronizer that resolves an edge
    late in silicon can add an edge to either (specification, sections
    3.4 and 4.5).
28. The spread check finds the reads out of a FIFO from the grants on the
    link through a model of the reader's timing, since the bench reads no
    internal signal. Falls of ``ready`` within 64 cycles of a flush are
    left out, and falls that the model cannot settle are counted as not
    judged, up to about 100 a source in some runs (run signoff-1.7).
29. The RTL defects across a flush that are as narrow as the rule, one
    bit of one old group inverted (``flush_rtl_bit_inverted``) and two
    adjacent old groups exchanged (``flush_rtl_groups_transposed``), are
    placed by hand in the stream reader's window, the one place where a
    source reset meets old data. No realistic slip in this RTL does
    either, so they show the order check's reach rather than a likely
    defect. They act at disp_rst_n flushes in the stream readers only, and
    two whole 16-byte port words cannot trade places in that window.
    ``flush_rtl_word_corrupted`` and ``flush_rtl_words_swapped`` stay
    broader than their names (design review, section 7.3; run
    signoff-1.8).

9.2 Items closed by a later release
-----------------------------------

The items below were listed by an earlier release and closed by a later
one, so they are not open.

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - Item
     - Closed
     - How
   * - 567 tie cells on the write masks, 123 tie cells without a load and five
       flip-flops with constant data (record signoff-1.0-final)
     - 1.2
     - removed from the RTL and the netlist; one tie stays on each macro's
       write mask (9 in all)
   * - A whole set of the spare mix 15.30 um from some stream reader cells,
       over the 15 um aim (run signoff-1.3)
     - 1.4
     - sites planned again on release 1.4's placement: 12.48 um (run
       signoff-1.4)
   * - A restart's flush window let the words inside it go unchecked, and
       stream 1's FIFO depth was not checked (item 8 of release 1.5)
     - 1.6
     - the bench judges every word across each flush and ready's fall at
       the exact depth of all five FIFOs, each check with a fault case
       (design review, section 6; run signoff-1.6); item 8 keeps what
       remains
   * - The gated macros' accesses rested on simulation and one fault; no
       proof compared them with release 1.3 (item 4)
     - 1.7
     - ``make macro-proof``, a step of ``make signoff``, proves them equal
       at the macro pins, with the block's outputs, on the RTL and on both
       final netlists, with two fault cases (design review, section 7.1;
       run signoff-1.7)
   * - The disp_rst_n flush bound of 26 cycles was derived with margin and
       the runs reached 16, and the spread with grants was not checked
       (item 8)
     - 1.7
     - the bound is the exact 18 and ``disp_reset`` reaches it; the spread
       is exact and checked at every fall of ``ready``, both ends reached
       in ``fifo``; each with a fault case, and three RTL defects across a
       flush are caught (design review, sections 7.2 and 7.3)
   * - The derivative's ECO rehearsal was made on a work-tree build with
       the release's final DEF, not on the clean sign-off build (item 24)
     - 1.7
     - repeated on run signoff-1.7's own build (runs eco-south-1.7 and
       eco-south-1.7-signoff, record eco-rehearsal)
   * - The proof's final legs searched with no hints and their verdict
       changed between runs on the same inputs, so ``dptx``'s proof passed
       only in a rerun (item 26, run signoff-1.7)
     - 1.8
     - the netlist leg compares the staged version with the flow's
       synthesized netlist, guided by its synthesis stages, and sign-off's
       equiv carries the claim to the final netlists; each leg gave the
       same verdict in five runs for each block on one build, with no
       retry (design review, section 7.1; record signoff-1.8)
