.. ======================================================================
.. signoff-1.9.rst
.. Clean make signoff and --release runs of release 1.9
.. ======================================================================

===========
signoff-1.9
===========

Release 1.9 sizes the M7 bands from the die's M7 tracks. The floorplan
script had sized them as a third of the core width rounded down to M7
pitches, which left the top 514 of the 1,612 tracks over ``dptx`` and 772
of the 2,384 over ``dptx_south``, 24 and 23 short of a third. The plan
now counts the track grid and lays each band from track to track, so the
tracks strictly between the edges add up to 538 and 795. The floorplan
check counts the same tracks. On the placed layouts of release 1.8 it
failed::

    FAIL m7_bands: ... bands give 514 of the die's 1612 M7 tracks, 24 short of a third (538)
    FAIL m7_bands: ... bands give 772 of the die's 2384 M7 tracks, 23 short of a third (795)

Both blocks were laid out again (commit df8f8c2) and judged first with
``signoff run --only slack,electrical,clocks,routing,placement``, which
passed for both (setup at SS +56.6 and +51.2 ps), before the views were
rebuilt (commit 8003a9d).

Run signoff-1.9-first
=====================

``make signoff NUM_CORES=8`` of commit 8003a9d in a fresh clone ran for
61 min 41 s and exited 2. Both sign-off runs gave SIGNOFF PASS, and every
project check of ``dptx`` passed. ``dptx_south``'s scan-shift and
scan-shift-faults failed::

    ERROR scan flop u_advance_control.cycle_count[0]$_SDFF_PP0_ has its SE pin on net2725, not on scan_en
    TRACE FAIL: 859 faults in 16 chains

Timing repair on the new layout had rebuffered scan_en with a pair of
inverters around a buffer (scan_en_2_0, inverter, scan_en_0_26,
inverter, SE pins), which the chain tracer did not follow. The tracer now
follows inverters and accepts the port only at an even count (commit
7323d33). On that netlist it traced 16 chains through 6,079 flops, the
shift compared 1,745 bits at scan_out, and both fault cases were
reported; with the middle buffer turned into a third inverter it failed
with 572 faults.

Run signoff-1.9
===============

``make signoff NUM_CORES=8`` of commit 7323d33, in a fresh clone with a
copy of the locked limits beside it and no other run on the machine, ran
for 46 min 1 s and exited 0::

    SIGNOFF PASS dptx: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS dptx_south: 30 passed; not applicable: frozen, antenna, levels, record
    macro access proof, equivalence legs: PASS    (each block)

Every project check of both blocks passed with its fault case. The final
DEFs have the MD5s of the layouts of commit df8f8c2::

    bef84bde7281c290b4adce7a52118d0b  build/flow/results/asap7/dptx/base/6_final.def
    909985631bf156170896e83fa6edac79  build/flow/results/asap7/dptx/south/6_final.def

Figures of the run, by block:

==================================  ======================  ======================
Figure                              dptx                    dptx_south
==================================  ======================  ======================
M7 tracks left to the top           538 of 1,612            795 of 2,384
setup slack, func, SS               +56.6 ps                +51.2 ps
hold slack, func, SS / TT / FF      +44.1 / +20.0 / +3.3    +44.7 / +20.0 / +4.6
hold slack, shift, SS / TT / FF     +26.4 / +14.6 / +3.3    +35.2 / +15.9 / +3.7
workload power at TT                58.59 mW                58.91 mW
static drop, VDD / VSS              1.25% / 1.34%           1.28% / 1.34%
ls_clk insertion, SS / FF           269.6 / 161.7 ps        273.9 / 164.7 ps
ls_clk skew, SS / FF                36.0 / 29.7 ps          31.8 / 28.5 ps
placed cells without fill           35,268                  33,852
spare reach, whole set / nearest    12.71 / 11.69 um        13.05 / 12.02 um
==================================  ======================  ======================

The function checks gave the figures of run signoff-1.8 for both blocks
(bench 17 of 17, gatesim 24 of 24, coverage 100% of lines and branches,
mutants 29 of 30 and 20 of 20, faults 19 of 19). ``make compare-lef``
against release 1.8's abstracts found equal pins, and M7 open over the
wider bands where release 1.8 obstructed it, which is the change.

Release runs
============

``signoff run signoff/NAME.toml --release`` in the same clone, one after
the other: ``dptx`` 17 min 12 s and ``dptx_south`` 16 min 51 s, each
SIGNOFF PASS with 31 passed, faults 19 of 19 and record 18 of 18.

Not run
=======

The margins of the macro clock gate enables were not read out of the
timing tables in this run; sign-off's slack check, which includes the
gating checks, passed. The metal-only ECO rehearsals were not repeated on
the new layouts.
