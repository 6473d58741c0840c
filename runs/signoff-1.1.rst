.. ======================================================================
.. signoff-1.1.rst
.. Clean make signoff of release 1.1
.. ======================================================================

===========
signoff-1.1
===========

One ``make signoff`` ran in a fresh clone of commit 02b7b06, with build/
empty and no pending row, and took 63 min 21 s beside a CI run on this
machine. It rebuilt the block from synthesis to GDS
with the eco stage, ran ``signoff run signoff/dptx.toml --record``, which
wrote runs/signoff.csv, and then the project's checks: the clock report at
SS and FF, the floorplan and layout checks, the four-state and scan-shift
runs, the cell report, the drop map, the views with their port comparison
and the views' fault case. The make target exited 0. Commit 02b7b06 holds
the grid of record ir-grid, the interface description and bench for a
commit that meets ls_rst_n, and the scan swap of release 1.0. Its final DEF
has the same checksum as that of variant g6 in record ir-grid.

The pin check was added after commit 02b7b06, so ``make signoff`` did not
run it. ``make check-pins`` on the final DEF of this run gave::

    PASS pins: 802 pin shapes of 786 pins as released

Sign-off passed::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     lines 738 of 738, branches 278 of 278
    PASS  mutants      29 of 30 and 20 of 20 caught
    PASS  ir           drop/VDD 1.9084 % (at most 3), drop/VSS 1.6049 %
    PASS  power        90.09 mW on the run test=workload, mode func, corner TT
    PASS  drc          3 of 3 items passed
    PASS  goals        die_area_um2/max: 15734 (at most 15735)
    SIGNOFF PASS dptx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slack of each mode and corner, in ps, is given below.

=====  =====  ======  ======  ======
Mode   Check  SS      TT      FF
=====  =====  ======  ======  ======
func   setup  +37.7   +289.7  +337.7
func   hold   +43.2   +20.4   +4.7
shift  setup  +908.0  +939.0  +956.8
shift  hold   +31.4   +15.6   +3.6
=====  =====  ======  ======  ======

The worst setup path runs from u_slot_allocator.underrun_count[96] to
underrun_count[127], the carry chain of stream 3's 32-bit underrun
counter. In release 1.0 it ran from next_second_parity to p_rank in the
same unit at +70.5 ps. The grid took 5% of the M6 and 4% of the M7
capacity of the global route, and the total wire length grew by 0.5%;
the path's cells and wires were not compared with release 1.0.

The project's checks in the same run::

    PASS insertion: worst ls_clk insertion 268.9 ps at slow (at most 350)
    PASS skew: ls_clk skew 45.4 ps over all sinks at slow, 223.5 to 268.9 ps (at most 80)
    PASS insertion: worst ls_clk insertion 159.8 ps at fast (at most 350)
    PASS skew: ls_clk skew 27.9 ps over all sinks at fast, 131.9 to 159.8 ps (at most 80)
    PASS gated_share: 4642 of 4869 ls_clk flops behind a regional gate (95.3%, at least 85%)
    PASS m7_band_shapes: 0 block shapes on M7, V6 or V7 inside the bands
    PASS chains: 16 chains through all 6084 scan flops: ls_clk 13 x 374-375,
         disp_clk 2 x 423-424, reg_clk 1 x 368-368
    PASS four-state netlist: no unknown output after reset, 1914 ls_clk cycles
    PASS ss func latest: 138 outputs, worst difference +0.58 ps at scan_out[2] (at most 2.0)
    PASS ff func latest: 138 outputs, worst difference +0.30 ps at csr_rdata[28] (at most 2.0)
    the view comparison reported every fault of the case

The drop map (``make ir-map``, scripts/ir_map.tcl) on the same layout and
power gave 13.36 mV (1.91%) on VDD and 11.23 mV (1.60%) on VSS, as sign-off
did. The share of each stage at the worst point of VDD, as the drop that
goes when that stage has no resistance::

    stage                    layers                drop (mV) share (mV)   share
    M8 straps                M8 V8                     12.33       1.03    7.7%
    stacks M5 to M8          V5 V6 M7 V7               10.82       2.54   19.0%
    M6 straps                M6                         4.10       9.26   69.3%
    M5 straps                M5                        11.46       1.90   14.2%
    M4 rails and V4 cuts     M4 V4                     11.14       2.21   16.6%

The paths run in parallel, so the shares add up to more than the drop.
With 7.5 mW for each macro, ``make ir-map IR_MACRO_MW=7.5`` on this layout
gave 17.00 mV (2.43%) on VDD and 14.09 mV (2.01%) on VSS. That is the
project's own analysis, not a sign-off figure.

The table below compares release 1.1 with release 1.0 (run
signoff-1.0-final).

==========================  =================  =================
Figure                      release 1.0        release 1.1
==========================  =================  =================
drop VDD, 5 mW a macro      20.21 mV (2.89%)   13.36 mV (1.91%)
drop VSS, 5 mW a macro      17.45 mV (2.49%)   11.23 mV (1.60%)
drop VDD, 7.5 mW a macro    25.71 mV (3.67%)   17.00 mV (2.43%)
setup, func, SS             +70.5 ps           +37.7 ps
hold, shift, FF             +3.7 ps            +3.6 ps
hold, func, FF              +4.8 ps            +4.7 ps
ls_clk insertion SS / FF    281.2 / 167.5 ps   268.9 / 159.8 ps
ls_clk skew SS / FF         42.8 / 23.6 ps     45.4 / 27.9 ps
power                       90.09 mW           90.09 mW
cell area                   5,006.4 um2        5,000.9 um2
wire length                 227,652 um         228,698 um
hold buffers                4,201              4,082
placed, without fill        36,418             36,267
views, worst difference     +0.61 ps           +0.58 ps
pins                        786                786, as in release 1.0
==========================  =================  =================

The drop of release 1.0 at 7.5 mW comes from the same analysis on the
layout of release 1.0 (record ir-grid). The --release run on this build is
recorded in run release-1.1.
