.. ======================================================================
.. signoff-1.2.rst
.. Clean make signoff of release 1.2
.. ======================================================================

===========
signoff-1.2
===========

One ``make signoff`` ran in a fresh clone of commit f7cfa48, with build/
empty and no pending row, and took 33 min 22 s. It rebuilt the block from
synthesis to GDS with the ECO stage, ran ``signoff run signoff/dptx.toml
--record``, which wrote runs/signoff.csv, and then the project's checks:
the clock report, the floorplan and layout checks, the pin check, the
four-state and scan-shift runs, the cell report, the drop map, the views
with their port comparison and fault case, the abstract's fault case, the
census with its fault case and the hold floor. The make target exited 0.
Its final DEF has the same checksum as that of run r12d (record
r12-trials), which ran the same configuration in the working copy.

Commit f7cfa48 places the pins from the released list, has the RTL
without the five constant flip-flops and without lane 0's gear gate,
removes the unloaded ties in the scan swap, joins each macro's write-mask
ties and takes out unneeded hold pads in the ECO stage, keeps 20 ps of
setup in hand in the repairs, and writes the abstract with fixed
obstructions.

Sign-off passed::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     lines 741 of 741, branches 280 of 280
    PASS  mutants      29 of 30 and 20 of 20 caught
    PASS  ir           drop/VDD 1.9134 % (at most 3), drop/VSS 1.649 %
    PASS  power        90.09 mW on the run test=workload, mode func, corner TT
    PASS  drc          3 of 3 items passed
    PASS  lvs          0 shorts, 0 of 34575 nets open
    PASS  clocks       16 of 16 items passed
    SIGNOFF PASS dptx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Equivalence of the placed and routed netlist with the new RTL and the
locked bench on RTL and netlist both passed, which shows that removing the
five flip-flops and the gate left the function unchanged.

The worst slack of each mode and corner, in ps, is given below.

=====  =====  ======  ======  ======
Mode   Check  SS      TT      FF
=====  =====  ======  ======  ======
func   setup  +78.0   +261.6  +321.2
func   hold   +44.9   +18.6   +4.6
shift  setup  +906.1  +939.9  +956.2
shift  hold   +33.0   +16.1   +3.7
=====  =====  ======  ======  ======

The worst setup path at SS runs from u_slot_allocator.frame_count[1] to
frame_count[31], the carry of the 32-bit frame counter: 22 gates, every
one of them LVT, 839 ps of data, with the capture flip-flop behind a clone
of an inferred gate 38 ps ahead of the launch flip-flop. Like the
underrun counter of release 1.1, it is a long counter carry that
synthesis builds as a ripple of OR3 and AND2 gates. The repairs now stop
20 ps short of it, so no gate of it was traded for RVT.

The project's checks in the same run::

    PASS insertion: worst ls_clk insertion 267.8 ps at slow (at most 350)
    PASS skew: ls_clk skew 32.8 ps over all sinks at slow, 235.0 to 267.8 ps (at most 80)
    PASS insertion: worst ls_clk insertion 166.9 ps at fast (at most 350)
    PASS skew: ls_clk skew 26.3 ps over all sinks at fast, 140.7 to 166.9 ps (at most 80)
    PASS gated_share: 4582 of 4864 ls_clk flops behind a regional gate (94.2%, at least 85%)
    PASS m7_band_shapes: 0 block shapes on M7, V6 or V7 inside the bands
    PASS pins: 802 pin shapes of 786 pins as released
    PASS chains: 16 chains through all 6079 scan flops: ls_clk 13 x 374-375,
         disp_clk 2 x 423-424, reg_clk 1 x 368-368
    PASS scan-shift netlist: 16 chains, 6079 flops, 1745 bits compared at scan_out
    PASS ss func latest: 138 outputs, worst difference +0.59 ps at scan_out[2] (at most 2.0)
    the abstract comparison reported the moved pin and the opened area
    the census reported the unknown instance

The macro placements and the supply stripes on M5 to M9 in the final DEF
equal those of run signoff-1.1, compared line by line, and the floorplan
check found the outline and the band as frozen.

Abstract
========

``make compare-lef LEF_REFERENCE=`` with release 1.1's abstract (build of
run signoff-1.1) against this one::

    DIFF obstructions M1: 8 reference shapes inside the 1 new ones
    DIFF obstructions M6: 1723 reference shapes inside the 1 new ones
    DIFF obstructions M7: 1035 reference shapes inside the 2 new ones
    pins 786 with 802 shapes, obstructions 63
    PASS lef: header and pins equal, no area open that the reference obstructs

The header and all 786 pins with their 802 shapes are equal, and so are
the M8 and M9 obstructions of the grid. M1 to M7 and the implant layers
differ in form only. Release 1.1's abstract listed the block's own shapes,
which change with any new wiring, and release 1.2's obstructs each of
those layers over the whole die, M7 outside the band. Every obstruction
of release 1.1 lies inside those of release 1.2, so nothing that was
blocked is open now.

Shift-mode views
================

``make views-compare COMPARE_MODES="func shift"`` on this build measured
again the pessimism of the shift views, which relate every arc to ls_clk.
The hold checks of the disp_clk and reg_clk ports (618 inputs) and the
latest clock-to-output of their outputs (41) came out 48.2 to 48.8 ps
above the block's own at SS and 25.3 to 25.6 ps above at FF. Run
layout-base had given 48 to 49 ps and 25 to 26 ps. The ls_clk ports, the
setup checks and the earliest outputs agreed within 0.5 ps. The target
fails on these figures by design of the comparison, which allows 2 ps.

Census and hold floor
=====================

The table below compares the census of this run with that of release
1.1 (record census-1.1). Leakage is in uW, power is the workload's at TT
in mW.

=========================================  =========  =========  =====================  =====================
Class                                      1.1        1.2        Leak TT / SS, 1.2      Power, 1.1 / 1.2
=========================================  =========  =========  =====================  =====================
logic, with cones rebuilt by setup repair  19,489     19,540     3.18 / 35.23           2.750 / 2.703
flip-flops                                 6,084      6,079      2.23 / 27.76           3.483 / 3.471
clock gates, regional and inferred         221        220        1.78 / 17.92           0.371 / 0.365
clock tree, trunk and balance buffers      389        417        1.50 / 15.45           2.772 / 2.816
hold buffers                               4,082      3,710      0.12 / 1.26            0.094 / 0.073
port buffers                               740        740        0.03 / 0.29            0.059 / 0.070
repair buffers, slew                       23         31         0.01 / 0.13            0.008 / 0.011
repair buffers, setup                      37         211        0.11 / 0.79            0.014 / 0.071
repair buffers, timing-driven placement    649        665        0.30 / 2.44            0.238 / 0.209
scan_en tree and scan port buffers         312        329        0.08 / 0.56            0.002 / 0.003
ties                                       704        9          0 / 0                  0 / 0
taps and end caps                          3,528      3,528      0 / 0                  0 / 0
placed, without fill                       36,267     35,488     9.35 / 101.81          9.79 / 9.79
=========================================  =========  =========  =====================  =====================

The leakage and power of the last row leave out the nine macros, which
add 1,160.1 uW and 35.30 mW in both releases. Standard-cell area fell
from 5,103.8 to 5,067.9 um2. The hold buffers by endpoint class were
1,704 on scan-in, 1,229 on flip-flop data, 699 on macro pins, 49 on output
ports, 4 on reset, 3 on clock-gate enables and 22 mixed.

The hold floor of this layout (``make hold-floor``) has 3,372 endpoints
that would miss hold plus 5 ps at FF without any pad, needing 81.4 ns in
all (3,396 and 77.6 ns in release 1.1), and 116 of the 3,710 hold pads
reach only endpoints that meet it without pads (201 of 4,082 in release
1.1). The ECO stage of this run took out 509 of 3,230 pads and put in 989
where the routed block needed them.
