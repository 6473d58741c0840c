.. ======================================================================
.. south-floorplan.rst
.. Floorplan of dptx_south judged at placement and global route
.. ======================================================================

=====================================================
dptx_south floorplan: runs s0 to s6
=====================================================

The derivative's floorplan (specification, section 7) was judged at
global placement and global route before any detailed routing, on the
flow's own figures, the congestion map of ``make congestion-map`` and the
placement picture by unit. Every run used the netlist of release 1.4,
eight threads and the flow variant named in the table. The base block's
figures come from the work tree's rebuild of release 1.4 (its placed,
clock-tree, global-route and final DEFs are byte-equal to run
signoff-1.4's).

Placed slack is the worst setup slack after global placement with the
chains stitched, the clock gates in, 5% OCV and the SDC's uncertainty,
ideal clocks. Overflow is the total of the global router's final
congestion report, then the gcell edges still over their adjusted
capacity after the balance and repair hook (all with free tracks).

==============  ======================================  ======  ========  ===========  ==========
Run (variant)   Change                                  Placed  Overflow  Global       Detailed
                                                        slack   (after    route setup  route
                                                        (ps)    hooks)    / hold (ps)  violations
==============  ======================================  ======  ========  ===========  ==========
base            release 1.4                             +29.2   29 (12)   +52.9 / 5.1  0
s0 (south)      first plan: two 24.7 um bands over the  -80.2   not run   not run      not run
                inner columns, chains in rows
s1 (south)      chains in columns, scan port buffers    +48.5   36 (22)   +56.3 / 4.9  not run
                beside the north-edge ports
s2 (south)      four 12.35 um bands over the stream     +48.5   12 (6)    +52.6 / 5.0  not run
                columns, no spares
s3 (south_sp)   s2 with spare cells (sites of run s1)   +45.2   21 (4)    +37.5 / 5.0  263
s4 (south_sp)   macro x at the base block's offsets     +30.4   34 (2)    +53.1 / 5.1  0
s5 (south_ref)  s4 without spares, reference for the    +19.1   not run   not run      not run
                spare sites
s6 (south)      s4 with the spare sites of run s5       +43.9   12 (3)    +43.3 / 5.1  0
==============  ======================================  ======  ========  ===========  ==========

Run s0 missed by 80.2 ps on ``scan_out[2]``, ``[0]`` and ``[1]``. The
chains ran as the base block's do, in horizontal bands of 5.4 um, so each
ls_clk chain was a strip of the whole 148 um width and ended at either
end, far from its port in the middle of the north edge; the port buffers
also stood at the west core edge. Since run s1 the chains run in columns
when the plan is north-south, down one column and back up the next, so a
chain of about two columns starts and ends near the north edge, and each
port buffer stands 1 um inside the core beside its port
(flow/scan_stitch.tcl).

Run s1's vertical congestion map (doc/congestion_south_s1.png) showed the
channels under the two bands at 68% to 80% of their vertical capacity,
the centre at 52% to 61%, and the two RS encoders as the only hot spots
outside the channels. The channels carry the write data from the north
strip down to the macros' pins, so a band there takes M7 where the block
needs it. Over a macro column and its halo no cell stands and the pins
run east and west, so nothing of the block needs a vertical track there:
run s2 put four bands of 12.352 um over the four stream columns, and the
overflow fell from 36 to 12. The vertical usage by column at global route
is given below (mean percent of capacity, run s1 against run s6).

=====================  ============  ========  ========
Column (um from west)  Contents      s1        s6
=====================  ============  ========  ========
10.8 to 16.2           west channel  67.6      62.5
16.2 to 21.6           west channel  72.3      60.2
21.6 to 27.0           west channel  74.2      67.0
43.2 to 102.6          centre        52 to 61  52 to 61
124.2 to 129.6         east channel  73.7      64.4
129.6 to 135.0         east channel  70.6      57.5
135.0 to 140.4         east channel  70.1      61.6
=====================  ============  ========  ========

The columns over the macros read higher in run s6 (75% to 82%) because
the band leaves them little capacity, not because of demand: the macros
block M1 to M4 and the band M7 there.

Run s3 left 263 violations after detailed routing, 253 of them at x =
142.0 to 142.1 um along the pin edge of the east block's outer column
(Metal Spacing, end-of-line and shorts on M4, end-of-line keep-out on M5),
and the hold ECO's extraction refused the shorts (RCX-0577). That column
stood at x = 142.020 um, 1.620 um past a multiple of the 2.16 um M5 strap
period, where the base block's R0 column stands 1.566 um past one. The
other columns, off the base offsets too but by other amounts, routed
clean. Since run s4 every macro's x keeps the base block's offset for its
orientation (1.566 um for R0, 0.756 um for MY; flow/plan.tcl), and the
routing has been clean.

Run s4's sign-off (``signoff run signoff/dptx_south.toml -D
variant=south_sp --out build/signoff/s4``) passed every check of the
layout, timing, power and drop, with a setup slack of +71.2 ps at SS, a
hold slack of +3.8 ps and a drop of 1.34%. Its rebuilt, faults and record
checks failed, as the derivative then had no views and no record.

Run s5 placed the final plan without spares, and scripts/spare_plan.py
took its 50 sites from it (flow/spare_sites_south.txt); 767 of its 27,977
logic and flip-flop cells, which the global placement had left inside a
macro's 2 um placement halo and detailed placement moves out, were left
out of the reference. Run s6 is
the derivative as released: its placed slack of +43.9 ps, overflow of 12
and clean detailed routing met the rule for starting detailed routing,
and it has the same figures as the variant ``south`` of the clean
release run.

Against the base block at the same stages, run s6 has 14.7 ps more slack
after placement, 9.6 ps less at global route, fewer gcell edges over
capacity (12 against 29) and 2% less routing demand (387,014 against
395,351 tracks). Its placement picture by unit (doc/placement_south.png)
shows the register port and allocator under the north pins in the
centre, the crossbar below them, the RS encoders and the lanes above the
south pins, the stream readers beside their macros and the FIFO logic in
the channels and the north strip.

Not done: runs s0, s1, s2 and s5 were not routed, and the congestion maps
come from OpenROAD's global router on each stage's DEF with the flow's
layer settings, not from the flow's own router.
