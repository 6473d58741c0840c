.. ======================================================================
.. setup-path.rst
.. Why the worst setup path moved in release 1.1
.. ======================================================================

==========
setup-path
==========

Release 1.0 had its worst setup path at SS in func mode from
u_slot_allocator.next_second_parity[0] to p_rank[4], at +70.5 ps in run
signoff-1.0-final. Release 1.1 changed only the power grid and has its worst
path on the carry chain of stream 3's underrun counter, from
underrun_count[96] to underrun_count[127], at +37.7 ps in run signoff-1.1.
This run compared the two paths in both final layouts.

Both paths were timed in each layout by OpenROAD (4 threads) in
/var/cache/dptx/setup-path/, with the libraries, final database, SS SPEF and
func SDC of each build loaded as the sign-off timing script loads them
(propagated clocks, on-chip variation, the SDC's derates of 0.95 early and
1.05 late and 30 ps setup uncertainty, identical in both releases). The
session gave the sign-off slacks again to 0.01 ps. Cell positions and net
lengths come from the final DEF of each build (runs signoff-1.0-final and
signoff-1.1).

Slack in both layouts
=====================

The carry path got slower, and the path of release 1.0 also lost 21.9 ps
(run setup-path). The carry path is not new in 1.0's layout. It was there
at +114.5 ps, which is also the value in the endpoint list of run
signoff-1.0-final.

==========================================  ==================  ==================
Path                                        layout 1.0          layout 1.1
==========================================  ==================  ==================
next_second_parity[0] to p_rank[4]          +70.51 ps (worst)   +48.61 ps
underrun_count[96] to underrun_count[127]   +114.54 ps          +37.69 ps (worst)
==========================================  ==================  ==================

The slack of each path is split below (run setup-path, in ps). The delays
include the derates. Clock arrivals are the latencies at the launch and
capture flops' CLK pins. Stages count the launch flop and every gate up to
the capture flop's D pin.

=================  ======  =====  =====  ======  ======  =======  =====  =====  =======
Path, layout       Stages  Cells  Wires  Data    Launch  Capture  CRPR   Setup  Slack
=================  ======  =====  =====  ======  ======  =======  =====  =====  =======
parity, 1.0        25      849.1  6.6    855.6   263.9   221.3    30.0   31.3   +70.5
parity, 1.1        25      862.2  6.3    868.4   256.7   213.4    22.7   32.4   +48.6
carry, 1.0         22      811.2  3.3    814.4   252.9   226.6    22.3   37.0   +114.5
carry, 1.1         22      882.0  3.1    885.1   254.6   217.9    22.7   33.3   +37.7
=================  ======  =====  =====  ======  ======  =======  =====  =====  =======

The carry path
==============

The carry path has the same 22 stages, the same gates and, but for two
cells, the same sizes in both layouts. Its cells lie within 1.03 um of their
places in release 1.0 (0.35 um on average), at x = 31.7 to 37.4 um and
y = 113.0 to 132.2 um. That is over the channel between the macro columns,
inside the M7 band (22.400 to 55.296 um) and more than 10 um from the
nearest M7 feed strap. Every net of the path is routed on M2 and M3, 34.5 um
in release 1.0 and 33.1 um in release 1.1. Wire delay is about 3 ps in both.

The difference is threshold voltage. In release 1.0 the path has 21 LVT
cells and one RVT (the launch flop). In release 1.1 it has 13 LVT and 9 RVT.
Eight gates that are LVT in 1.0 are RVT in 1.1, and they add 67.6 ps of
cell delay, as listed below (run setup-path).

========  ===============  ============  ===============  ============
Cell      release 1.0      delay (ps)    release 1.1      delay (ps)
========  ===============  ============  ===============  ============
_29873_   OR2x2, LVT       41.7          OR2x2, RVT       55.0
_29875_   FAx1, LVT        38.3          FAx1, RVT        48.3
_29879_   FAx1, LVT        39.3          FAx1, RVT        58.1
_29899_   NOR2x1, LVT      22.7          NOR2x1, RVT      28.6
_29936_   INVx1, LVT       22.5          INVx2, RVT       20.1
_29948_   NOR2x1, LVT      25.4          NOR2x1, RVT      31.8
_29956_   INVx1, LVT       17.3          INVx1, RVT       20.7
_29958_   AO33x2, LVT      32.7          AO33x2, RVT      44.8
sum                        239.8                          307.4
========  ===============  ============  ===============  ============

The other 14 stages differ by 3.2 ps in total. The capture flop is an
SDFHx2 in 1.1 against an SDFHx1 in 1.0, which saves 3.7 ps of setup time.
The capture clock arrives 8.7 ps earlier and the launch clock 1.7 ps later.
Both flops hang off different second-level buffers of the allocator's gated
tree (net _06661_) in both layouts, so the pessimism removed is nearly the
same (22.3 and 22.7 ps).

As a check, the eight gates were set back to their LVT masters in memory on
the layout of release 1.1 and the path was timed again with the same SPEF::

    before 37.69
    after 114.07
    worst setup after 3.95472543601727e-11

Vt alone thus accounts for the whole loss of the carry path (+114.1 ps
against +114.5 ps in release 1.0). The worst path of the layout would then
be u_stream_fifo2.words_held[7] at +39.5 ps, which was +125.2 ps in run
signoff-1.0-final.

The masters in the DEFs of each stage show when the swaps were made. The
DEF after global placement is the same in both builds, with every gate of
the path LVT. In
release 1.0 none of them changed after that. In release 1.1 the repair after
clock tree synthesis set _29875_, _29956_ and _29958_ to RVT. The repair on
the global routes set the other five to RVT, with _29936_ upsized to INVx2,
and upsized the capture flop to SDFHx2.

The path of release 1.0
=======================

Of the 21.9 ps lost by the parity path, 12.8 ps is data delay, because the
high-fanout output of _41005_ is buffered differently. In release 1.0 an INVx1 feeds a
BUFx12f that drives 30 sinks over 52.6 um of wire, 34.1 um of it on M7. In
release 1.1 a BUFx12f feeds an INVx6 that drives 23 sinks over 23.6 um
without M7, and the path takes another side branch with four RVT cells (x =
7.5 to 9.7 um). Wire delay is 6.6 ps in 1.0 and 6.3 ps in 1.1. A further 7.3
ps is lost to clock reconvergence pessimism. The allocator's tree has 70
buffers in four levels in release 1.0 and 38 buffers in three levels in 1.1
(clock tree synthesis log of each build). The launch and capture paths share
clkbuf_leaf_0__06661_ in 1.0 but only clkbuf_0__06661_ in 1.1. The skew
itself is nearly the same, with the capture clock 42.6 ps (1.0) and 43.3 ps
(1.1) ahead of the launch clock.

Relation to the grid
====================

The grid of release 1.1 has M6 straps of 0.416 um in place of 0.288 um and
M7 feed straps centred at x = 19.740, 20.820, 56.460 and 57.540 um
(floorplan log of run signoff-1.1). It does not touch either path directly.
Neither data path has a wire on M6 or M7 in release 1.1, and no cell of
either path that exists in both layouts moved by more than 1.2 um. The
parity path lies west of the west macro column (x = 7.5 to 17.2 um), 2.3 um
from the nearest feed strap at its launch flop. The change comes in through
the flow.

- Global placement gave the same result in both builds. The DEFs after
  global placement list the same 31,990 cells at the same places, and the
  final HPWL is 177,014.16 um in both logs. Only the routing estimate that
  global placement reports saw the grid (189,124 um of wire in 1.0, 189,967 um
  in 1.1).
- Legalization gave the same HPWL (199,219.1 um) in both. The placement
  improvement after it started from the same 199,206.5 um and ended at
  192,071.3 um in 1.0 and at 192,305.2 um in 1.1. This is the first step
  whose result differs. The build is repeatable, since the final DEF of run
  signoff-1.1 has the same checksum as that of variant g6 in record ir-grid,
  so the difference is not noise between runs.
- From there the clock trees differ, and the repairs, which size all cells
  together for slack and area, start from lower slack and leave more RVT
  cells in release 1.1.

The repair figures from the flow logs of the two builds (runs
signoff-1.0-final and signoff-1.1) are given below, in ps.

================================================  ==========================  =====================
Figure                                            release 1.0                 release 1.1
================================================  ==========================  =====================
worst setup slack before repair, after CTS        +51.9                       +32.9
worst setup slack after repair, after CTS         +38.9                       +25.3
cells resized after CTS (of them Vt changes)      4,137 (2,851)               3,816 (2,663)
cells moved from the most sagging rails, CTS      7                           13
delay buffers of clock balancing, global route    50                          33
worst setup slack before repair, global route     -8.3                        -14.2
worst setup slack after repair, global route      +46.4                       +26.1
cells resized at global route (of them Vt)        1,518 (911)                 1,066 (397)
worst endpoint after repair, global route         u_rs_encoder_b.state[29]    underrun_count[127]
LVT instances in the final DEF                    17,393                      16,651
setup endpoints under 80 ps (sign-off)            9                           46
================================================  ==========================  =====================

Cause
=====

The worst path moved because the repairs of release 1.1 left eight gates of
the underrun carry chain in RVT, which were LVT in release 1.0. This adds
67.6 ps of cell delay, and the path fell from +114.5 to +37.7 ps with no
change in wires or placement. The grid reached the path only indirectly. It
changed the result of the placement improvement and, from there, the clock
tree and the repairs' Vt choices, which also cost the path of release 1.0
21.9 ps (12.8 ps data, 7.3 ps pessimism removed).

What was not checked
====================

How the grid enters the placement improvement was not found, nor the rule
by which the repair picks a Vt. The carry path was not timed on the
estimated parasitics of the CTS and global-route stages. The path to
u_stream_fifo2.words_held[7] (+125.2 ps to +39.5 ps) was not analysed. The
Vt check was made in memory at SS in func mode only, without a new route or
extraction, and its effect on hold, on the FF and TT corners, on shift mode
and on power was not checked.
