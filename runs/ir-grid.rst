.. ======================================================================
.. ir-grid.rst
.. Cause of the static drop under the M7 band, and the grid trials
.. ======================================================================

=======
ir-grid
=======

Release 1.0 met the specification's 3% static drop with little room:
2.89% on VDD and 2.49% on VSS in run signoff-1.0, both at the rails of
u_stream_fifo0.u_ram_high, which lies under the M7 band. This run found
where the drop arises and judged four grid changes on the layout of release
1.0 before one was taken into the flow.

Cause
=====

``make ir-map`` (scripts/ir_map.tcl) solves each rail with OpenROAD's
static analysis on the final layout, with the power table of the sign-off
run, 5 mW added for each macro, the sign-off command's layer and cut
resistances and every M9 strap as an ideal source. On the layout of run
signoff-1.0 it gave 20.21 mV on VDD and 17.45 mV on VSS, as sign-off did.
The heat maps by layer along the worst macro's feed, on 1 um bins, show
where the 20.2 mV of VDD is lost. The macro is fed from the stacks east of
the band, since its east edge lies 10 nm inside the band edge.

==========================================================  =========  ==========
Point on the feed of u_stream_fifo0.u_ram_high (VDD)        Drop (mV)  Stage (mV)
==========================================================  =========  ==========
M8 strap at the nearest stack (x = 57 um, y = 136 um)       0.8        0.8
stack's M6 landing                                          2.4        1.6
M6 straps 2 um east of the band edge, between the stacks    6.8        4.4
M6 straps over the macro (x = 51 um)                        19.6       12.8
M5 straps and M4 rails of the macro                         20.2       0.6
==========================================================  =========  ==========

The M6 straps, 0.288 um wide every 5.4 um, carry each macro's 12.7 mA
(3.92 mW of its own and the 5 mW assumed) sideways from the band edge, six
straps of each net across its 33.6 um height, and lose two thirds of the
drop over about 6 um. A further fifth is lost on the M5 straps between the
stacks, which stand only where an M8 strap crosses an M5 strap, every
10.8 um. Making each stage ideal in turn (the report's second table) points
the same way: with M6 ideal the worst drop fell from 20.21 to 4.19 mV, with
M8 ideal only to 19.72 mV.

The drop map of VDD on M5 (doc/ir_drop_1.0.png, made by ``make
readme-ir-image`` on the layout of release 1.0) shows both macro columns
and the channel between them at 10 to 20 mV, and the block more than 3 um
from the band below 7 mV.

Trials
======

Each trial grid replaced the routed grid of release 1.0 in memory
(``make ir-map PDN_TRIAL=...``) with the same power, so the figures compare
the grids alone. The flow's grid is the last row.

=====================================================  ===============  ===============  ===============
Grid                                                   VDD, 5 mW        VSS, 5 mW        VDD, 7.5 mW
=====================================================  ===============  ===============  ===============
release 1.0, rebuilt from its script                   20.21 (2.89%)    17.45 (2.49%)    25.71 (3.67%)
M6 straps 0.544 um                                     13.94 (1.99%)    not connected    not run
M6 straps 0.416 um                                     16.58 (2.37%)    14.87 (2.12%)    21.09 (3.01%)
M7 straps beside the band edges, M6 as released        15.17 (2.17%)    12.77 (1.82%)    not run
both, trial positions of the M7 straps                 12.37 (1.77%)    10.98 (1.57%)    15.74 (2.25%)
both, M7 straps over same-net M5 straps (the flow's)   13.36 (1.91%)    11.53 (1.65%)    not run
=====================================================  ===============  ===============  ===============

- M6 at 0.544 um: each M6 pair then reached into the M8 pairs' span, and
  the grid left out every stack whose M8 strap came within a spacing of an
  M6 strap, the VSS stacks here; VSS had no path to its cells. With the
  VDD strap first, both nets lost their stacks. 0.416 um is the widest M6
  strap that leaves 136 nm on both sides.
- M6 at 0.416 um alone met the 2.4% aim on VDD by 0.03%, too little for a
  real SRAM view.
- The M7 straps, one of each net just outside each band edge, join every
  M6 strap there to M8, so that the current no longer runs along M5 from
  the stacks. In the first positions the east VDD strap lay over a VSS M5
  strap, and the grid left out that strap's stacks. In the flow's
  positions each M7 strap lies over an M5 strap of its own net; the east
  pair moved 0.8 um away from the band and the drop rose by 1 mV.

Both trials with both changes went through the flow to GDS with four
threads (variants g4 and g6). At global route the M6 capacity fell by 5%
and the M7 capacity by 4%. The final congestion report listed 25 (g4) and
38 (g6) overflowing gcell edges against 29 for release 1.0, and 11 and 16
of them lay between x = 45 and 55 um, at the pin edge of the east macro
column and the band edge, against 6 for release 1.0. Detailed routing
cleared them all. The setup slack at SS after the repairs on the global
routes was +30.0 ps (g4) and +26.1 ps (g6), against +46.3 ps for release
1.0. The sign-off command on variant g4 (``--only`` slack,
electrical, clocks, drc, lvs, power, ir) passed all seven groups, with a
drop of 1.76% (12.35 mV), power 89.99 mW, setup +53.1 ps and hold +4.1 ps.

The flow's grid went into release 1.1. Its clean run (run signoff-1.1)
built the layout of variant g6 again, with a drop of 1.91% on VDD and
1.60% on VSS in sign-off.

What was not done
=================

The drop at 7.5 mW a macro was computed by the project's own analysis, not
by the sign-off command, and is not a sign-off figure. The trials used the
power table of release 1.0; the layout of each trial has its own, within
0.2% of it for variant g4.
