.. ======================================================================
.. signoff-1.0-final.rst
.. Clean make signoff of release 1.0 under the corrected die-area limit
.. ======================================================================

=================
signoff-1.0-final
=================

The die-area goal of the lock now allows 15,733 to 15,735 um2, and the
pending row that run signoff-1.0 needed was removed. One ``make signoff``
ran in a fresh clone of commit 53c8ec9, with build/ empty and no pending
row, and took 48 min 21 s beside other runs on this machine. It rebuilt the
block from synthesis to GDS with the eco stage, ran ``signoff run
signoff/dptx.toml --record``, which wrote runs/signoff.csv, and then the
project's checks: the clock report at SS and FF, the floorplan and layout
checks, the four-state and scan-shift runs, the cell report, the views
with their port comparison and the views' fault case. The make target
exited 0.

Commit 53c8ec9 differs from commit 1f5c049 of run signoff-1.0 in the lock,
the cell report's tie table, the two pictures and the drop map, none of
which enters the layout. The layout is that of run signoff-1.0: the final
DEF has the same checksum, every figure of the sign-off report is the same
except the simulator's run time, and runs/signoff.csv came out byte for
byte the same. The GDS files differ in their bytes, and were not compared
shape by shape.

Sign-off passed::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     lines 738 of 738, branches 278 of 278
    PASS  mutants      29 of 30 and 20 of 20 caught
    PASS  ir           drop/VDD 2.8873 % (at most 3), drop/VSS 2.4921 %
    PASS  power        90.09 mW on the run test=workload, mode func, corner TT
    PASS  drc          3 of 3 items passed
    PASS  goals        die_area_um2/max: 15734 (at most 15735)
    SIGNOFF PASS dptx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slack of each mode and corner, in ps, is given below.

=====  =====  ======  ======  ======
Mode   Check  SS      TT      FF
=====  =====  ======  ======  ======
func   setup  +70.5   +268.5  +324.4
func   hold   +45.3   +20.3   +4.8
shift  setup  +911.8  +942.3  +958.5
shift  hold   +35.5   +15.8   +3.7
=====  =====  ======  ======  ======

The project's checks gave the same lines as run signoff-1.0: ls_clk
insertion 281.2 ps at SS and 167.5 ps at FF, skew 42.8 and 23.6 ps, 95.3%
of the ls_clk flops behind a regional gate, the outline as frozen, 16 scan
chains through 6,084 flops, no unknown output after reset, 1,740 bits
compared at scan_out, and view differences of at most 0.61 ps.

The cell report, with its new table of the tie cells by the pins they
drive::

    placed, without fill         36418
    ties                           704

    tie cell   drives                                   instances
    TIEHIx1    macro pins wmask_in                            576
    TIELOx1    nothing                                        123
    TIELOx1    flip-flop pins D                                 4
    TIEHIx1    flip-flop pins D                                 1

The 576 tie-high cells hold the write masks of the nine register files at
1 (64 bits each), since every write covers the whole word. The flow's tie
repair before placement gives each tied pin a cell of its own beside it,
so that no constant net runs along a macro's pin edge among the address
and data pins. One cell for each macro would serve as well electrically;
the 567 cells so saved (25 um2) are area to recover. The 123 tie-low
cells drove the test enable of the clock gates that synthesis infers. The
scan swap moves that pin to scan_en and left each cell without a load,
so they serve no function. Removing them in the scan swap changed the
global placement enough to move 589 pins (run signoff-1.1-rc1), so they
stay in release 1.1 and are listed as area to recover (5.4 um2). The
five remaining cells give constant data to five flip-flops without a
reset, where the RTL computes a bit that never changes: four registers of
the slot allocator (p_before[1], p_rank[1], select[0] and select[1]) and
gate_enable[14] of the advance control, the gearbox enable of lane 0,
which is always active. Synthesis keeps such a flip-flop because its value
before the first clock edge is unknown. Removing them needs an RTL change
and is listed as area to recover.

The --release run on the same build is recorded in run release-1.0-final.
