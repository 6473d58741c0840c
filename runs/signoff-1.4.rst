.. ======================================================================
.. signoff-1.4.rst
.. Clean make signoff and --release runs of release 1.4
.. ======================================================================

===========
signoff-1.4
===========

Release 1.4 is the layout of run g14b (record power-1.4): the macro clock
gates of specification section 5.6, the FIFO staging change and 56 spare
clusters at sites planned on run g14a's placement, with the hand-off
views committed in handoff/. It was signed off from clean clones, each
with build/ empty and no pending row. This record holds three runs:
signoff-1.4-first on commit 8cffad0, and signoff-1.4 and release-1.4 on
commit 890e6c4, which mends the project checks that failed in the first.

Run signoff-1.4-first
=====================

``make signoff`` of commit 8cffad0 exited 2. Its final DEF had the MD5 of
run g14b's (a7137fbf...), and the sign-off run in it passed::

    SIGNOFF PASS dptx: 30 passed; not applicable: frozen, antenna, levels, record

with rebuilt 13 of 13 and faults 4 of 4, the new fault (one macro write
dropped from the stream write gate) caught by the bench. Three of the
project's checks after it failed:

- ``make census``: setup repair had used two CKINVDCx16 cells as
  rebuffers (rebuffer2474 and rebuffer2754), which the census did not
  take as repair buffers. Repair buffers now include the CKINV cells, in
  the census and in the cell report.
- ``make power-breakdown`` found no census classes, and with them
  missing ``power-breakdown-faults`` failed its unchanged copy. The
  breakdown also failed its own count on every gated macro pin, where the
  accesses equal the edges and the activity file's rounding put them
  0.0005 per microsecond above. It now allows that rounding, and a fifth
  fault case (an address toggling twice per clock edge) shows the count
  still failing where the accesses exceed the edges.

Run on the same build with the mended files, the census, its fault case,
the breakdown and its five fault cases passed. Since the make target had
failed, the release was made again from commit 890e6c4.

Run signoff-1.4
===============

``make signoff`` of commit 890e6c4, in a fresh clone, took 40 min 1 s and
exited 0. Its final DEF has the MD5 of runs g14b and signoff-1.4-first
(a7137fbf...), and every figure of its sign-off run equals the first
run's. The sign-off run wrote runs/signoff.csv::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       4 of 4 items passed
    figures: ... cell_area_um2=4975 wire_length_um=2.2743e+05 power_mw=58.69 period_ns=1 setup_slack_ns=0.06439 hold_slack_ns=0.003995 ...
    SIGNOFF PASS dptx: 30 passed; not applicable: frozen, antenna, levels, record

The lines above are an excerpt; placement, size, grid, structure,
macros, design, crossings, electrical, parasitics, corners, rtl, routing,
constrained, exceptions and sdc passed as well. Faults planted a moved pin
in the released list, a moved pin and an opened M7 area in the abstract,
four shifted arcs in the SS func view, and a stream write gate that
drops the write to address 5; the first three checks exited 2 and printed
their failure, and the bench caught the fourth (53 errors in the
workload run). Mutants caught 29 of 30 drawn over all modules and 20 of
20 in control logic; the survivor is the equivalent mutant of release
1.3 (design review, section 3), and one mutant on a clock gate's test
enable was set aside.

Figures by mode and corner (report.json), in ps:

=====  ======  =========  =========  =========
Mode   Check   SS         TT         FF
=====  ======  =========  =========  =========
func   setup   +64.4      +279.8     +326.4
func   hold    +41.9      +19.4      +4.7
shift  setup   +910.0     +942.2     +959.1
shift  hold    +35.6      +16.5      +4.0
=====  ======  =========  =========  =========

- Power 58.69 mW at TT (record power-1.4). Drop 1.18% on VDD (8.29 mV)
  and 0.98% on VSS (6.87 mV), both at u_stream_fifo0.u_ram_high.
- Cell area 4,975.0 um2, utilization 51.60% (cells, taps and macros over
  the core; 51.16% without the 65.32 um2 of spare cells, census), wire
  227,426 um, 315,847 vias.
- Clock reports: insertion 257.8 ps at SS and 156.3 ps at FF, skew 26.7
  and 30.2 ps, 4,582 of 4,864 ls_clk flip-flops (94.2%) behind a regional
  gate. The ls_clk macro pins arrive at 231.2 to 245.9 ps at SS against
  the registers' 231.9 to 257.8 ps.
- The enables of the ten macro clock gates, each a flip-flop of the
  gate's clock, meet the gates' setup at SS by +536.8 ps (stream 0's read
  gate, from ``pop``) to +894.9 ps, and the write gates' by at least
  +775.5 ps; their hold is met by at least +209.6 ps at SS and +96.3 ps
  at FF (timing tables of the func mode).
- The worst setup path at SS runs from ``u_advance_control.datapath_reset``
  to ``u_slot_allocator.p_rank[2]`` (+64.4 ps), the data-path reset's
  fan-out into the packet rank logic (releases, section 7.6).

The project's checks after it all passed: the clock reports and their
new fault case (the macro read clock pins cut off), the floorplan and
layout checks (16 chains through all 6,079 scan flops, 56 spares apart),
the pin check (802 shapes of 786 pins as released), the four-state runs
on RTL and netlist, the scan-shift run (16 chains, 6,079 flops, lengths
368 to 425), the cell report, the drop map, the views' fault case, the
spare reach (a whole set within 12.48 um) and its fault case, the
abstract's fault case, the census and its fault case, the power
breakdown and its five fault cases, and the hold floor (3,203 endpoints,
77.5 ns; 191 pads above it). ``make handoff`` wrote the block GDS with
MD5 d9f01c41bbed551a6d1c96373bf52da9; the merged GDS, kit cells included
and written without time stamps, has MD5 7c4ab61bec812eb927299b3c4be8c7c8
and is not committed.

Before the release commit, ``make compare-lef`` of the candidate's
abstract (the build of run g14b) against release 1.3's committed
handoff/dptx.lef passed, and a diff of the two showed no difference once
the writer's stamp line was dropped.

Run release-1.4
===============

``signoff run signoff/dptx.toml --release --out build/signoff/release`` on
the same build took 15 min 34 s and passed every release bar, record 18
of 18 against the runs/signoff.csv that run signoff-1.4 wrote::

    PASS  rebuilt      13 of 13 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS dptx: 31 passed; not applicable: frozen, antenna, levels
