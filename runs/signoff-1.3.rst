.. ======================================================================
.. signoff-1.3.rst
.. Clean make signoff and --release runs of release 1.3
.. ======================================================================

===========
signoff-1.3
===========

Release 1.3 is the layout of run sp1 (record spare-cells): release 1.2's
RTL and netlist with 46 spare cell clusters, and the hand-off views
committed in handoff/. It was signed off from clean clones, each with
build/ empty and no pending row. This record holds
three runs: signoff-1.3-first and its ``--release`` run on commit
a1dd2d5, and signoff-1.3 and release-1.3 on commit ac2a47c, which mends
the two project checks that failed in the first.

Run signoff-1.3-first
=====================

``make signoff`` of commit a1dd2d5 took 40 min 50 s and exited 2. Its
final DEF had the MD5 of run sp1's (9fca1ddf...), and the sign-off run in
it passed::

    SIGNOFF PASS dptx: 30 passed; not applicable: frozen, antenna, levels, record

with rebuilt 13 of 13 (every hand-off file equal to handoff/, the
Liberty views with 0 entries apart) and faults 3 of 3 judged for the
first time. Two of the project's checks after it failed:

- ``make scan-shift``: the chain trace counted the 46 spare flip-flops as
  scan flops on no chain and with SE off scan_en (92 faults). The trace
  now counts spare flops apart and requires their SE and SI on their
  cluster's tie (commit 907f5ea).
- ``make hold-floor``: commit 98e1c2e, after release 1.2, had given the
  hold floor the census's ``--log-counts`` argument, which it does not
  take. It now gets the layout arguments alone (commit ac2a47c). Run in
  the same build with the mended file, it gave 3,395 endpoints short of
  hold plus 5 ps at FF without pads (79.7 ns) and 124 pads above that
  floor.

The other project checks passed. Its ``--release`` run on the same build
took 18 min 27 s and passed, ``record`` 18 of 18 against the
runs/signoff.csv that the run wrote::

    SIGNOFF PASS dptx: 31 passed; not applicable: frozen, antenna, levels

Since the make target had failed, the release was made again from the
mended commit.

Run signoff-1.3
===============

``make signoff`` of commit ac2a47c, in a fresh clone, took 43 min 6 s and
exited 0. Its final DEF has the MD5 of runs sp1 and signoff-1.3-first
(9fca1ddf...), and every figure of its sign-off run equals the first
run's. The sign-off run wrote runs/signoff.csv::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      13 of 13 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       3 of 3 items passed
    figures: ... cell_area_um2=5012.6 wire_length_um=2.2972e+05 power_mw=89.966 period_ns=1 setup_slack_ns=0.0591 hold_slack_ns=0.003147 ...
    SIGNOFF PASS dptx: 30 passed; not applicable: frozen, antenna, levels, record

The lines above are an excerpt; design, size, crossings, macros,
parasitics, corners, rtl, routing, constrained, exceptions and sdc passed
as well. Rebuilt found handoff/dptx.lef, dptx.v, both SDC files, both
clock reports and dptx.gds.gz equal to the clean build's, and the six
Liberty views with 0 entries apart. Faults planted a moved pin in the
released list, a moved pin and an opened M7 area in the abstract, and four
shifted arcs in the SS func view; each check exited 2 and printed its
failure.

Figures by mode and corner (report.json), in ps:

=====  ======  =========  =========  =========
Mode   Check   SS         TT         FF
=====  ======  =========  =========  =========
func   setup   +59.1      +285.5     +334.1
func   hold    +44.2      +20.0      +3.1
shift  setup   +906.0     +939.4     +957.4
shift  hold    +26.9      +11.2      +3.1
=====  ======  =========  =========  =========

- Drop 1.9101% on VDD (13.4 mV at u_stream_fifo0.u_ram_high) and 1.6096%
  on VSS (11.3 mV at a clock leaf buffer), 89.97 mW at TT.
- Cell area 5,012.6 um2, utilization 51.86% (cells, taps and macros over
  the core; 51.49% without the 53.65 um2 of spare cells, census), wire
  229,716 um, 326,121 vias.
- Clock reports: insertion 271.2 ps at SS and 168.3 ps at FF, skew 34.0
  and 24.1 ps, 4,582 of 4,864 ls_clk flip-flops (94.2%) behind a regional
  gate.
- The worst setup path at SS is the slot allocator's remaining[13] to
  source_count[7], as in run sp1 (record spare-cells).

The project's checks after it all passed: the clock reports, the floorplan
and layout checks (16 chains through all 6,079 scan flops, 46 spares
apart), the pin check (802 shapes of 786 pins as released), the four-state
runs on RTL and netlist, the scan-shift run (TRACE PASS: 16 chains, 6079
scan flops, lengths 368 to 424; 46 spare flops tied out of the chains),
the cell report, the drop map, the views' fault case, the spare reach
(14.32 um) and its fault case, the abstract's fault case, the census and
its fault case, and the hold floor (3,395 endpoints, 79.7 ns; 124 pads
above it). ``make handoff`` wrote the block GDS with MD5
e00b144aaa6bac7931a70f1d8f454b64; the merged GDS, kit cells included and
written without time stamps, has MD5 aa741c0b5e51087ddb5eb593b383f176 and
is not committed.

In the same build, ``make compare-lef LEF_REFERENCE=`` release 1.2's
abstract (run signoff-1.2's build) passed, and a diff of the two files
showed only the writer's stamp line that make handoff drops. A comparison
of the two final DEFs found the die area, the row count, the macro
placements and the special nets (the grid) equal. ``make views-compare
COMPARE_MODES="func shift"`` measured the shift views' pessimism on the
disp_clk and reg_clk ports at +48.1 to +48.7 ps at SS and +25.3 to +25.6 ps
at FF (integration notes, section 5.1).

Run release-1.3
===============

``signoff run signoff/dptx.toml --release`` on the same build took 15 min
19 s and passed every release bar, record 18 of 18 against the
runs/signoff.csv that run signoff-1.3 wrote::

    PASS  rebuilt      13 of 13 items passed
    PASS  faults       3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS dptx: 31 passed; not applicable: frozen, antenna, levels
