.. ======================================================================
.. README.rst
.. Table of the runs of dptx
.. ======================================================================

====
Runs
====

Every run that decided something is listed below, failed ones too, with a
record of its own. runs/signoff.csv holds the main figures of the last
whole sign-off run of each block, written by ``signoff run
signoff/dptx.toml --record`` and ``signoff run signoff/dptx_south.toml
--record`` inside ``make signoff`` in run signoff-1.5; runs signoff-1.6
to signoff-1.8 wrote the same rows again, and the release runs on their
builds held every figure within 2%. Slack is setup at SS in ns (ideal clocks before the tree),
hold is the worst hold slack at FF, overflow is the global-route overflow
(gcell edges over their adjusted capacity) and area is the standard-cell
area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - ci-flow-base
     - global placement
     - +0.070
     - 0
     - not run
     - not run
     - not run
     - 3,852
     - `ci-flow-base <ci-flow-base.rst>`_
   * - mutants-first
     - RTL, mutant check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutants-first <mutants-first.rst>`_
   * - layout-next
     - GDS, sign-off
     - +0.046
     - 0
     - -0.040 (shift)
     - not recorded
     - 53
     - not recorded
     - `layout-next <layout-next.rst>`_
   * - layout-base
     - GDS, sign-off
     - +0.025
     - 0
     - -0.038 (shift), +0.013 (func)
     - 13 edges
     - 0
     - 6,249
     - `layout-base <layout-base.rst>`_
   * - hold100
     - GDS, slack only
     - +0.024
     - 0
     - -0.048 (shift)
     - not recorded
     - not run
     - not recorded
     - `hold100 <hold100.rst>`_
   * - clock-lvt
     - GDS, clock report
     - not run
     - not run
     - not run
     - 31 edges
     - 0
     - not run
     - `clock-lvt <clock-lvt.rst>`_
   * - clock-clone
     - GDS, slack only
     - +0.053
     - 0
     - +0.005 (shift, after the ECO)
     - 34 edges
     - 0
     - not run
     - `clock-clone <clock-clone.rst>`_
   * - hold-cells
     - GDS
     - not run
     - not run
     - not run
     - 47 edges
     - 0
     - not run
     - `hold-cells <hold-cells.rst>`_
   * - clock-closure
     - GDS, sign-off
     - +0.035
     - 0
     - +0.004 (shift), +0.012 (func)
     - 45 edges
     - 0
     - 5,159
     - `clock-closure <clock-closure.rst>`_
   * - signoff-rc1
     - GDS, make signoff
     - +0.035
     - 0
     - +0.004 (shift), +0.012 (func)
     - 45 edges
     - 0
     - 5,159
     - `signoff-rc1 <signoff-rc1.rst>`_
   * - release-rc1
     - sign-off, --release
     - +0.035
     - 0
     - +0.004 (shift), +0.012 (func)
     - as signoff-rc1
     - 0
     - 5,159
     - `release-rc1 <release-rc1.rst>`_
   * - hold-margins
     - GDS, slack, electrical, clocks
     - +0.071 (hold6)
     - 0
     - +0.004 (hold6)
     - 29 edges (hold6)
     - 0
     - not run
     - `hold-margins <hold-margins.rst>`_
   * - signoff-1.0
     - GDS, make signoff
     - +0.071
     - 0
     - +0.004 (shift), +0.005 (func)
     - 29 edges
     - 0
     - 5,006
     - `signoff-1.0 <signoff-1.0.rst>`_
   * - release-1.0
     - sign-off, --release
     - +0.071
     - 0
     - +0.004 (shift), +0.005 (func)
     - as signoff-1.0
     - 0
     - 5,006
     - `release-1.0 <release-1.0.rst>`_
   * - signoff-1.0-final
     - GDS, make signoff
     - +0.071
     - 0
     - +0.004 (shift), +0.005 (func)
     - 29 edges
     - 0
     - 5,006
     - `signoff-1.0-final <signoff-1.0-final.rst>`_
   * - release-1.0-final
     - sign-off, --release
     - +0.071
     - 0
     - +0.004 (shift), +0.005 (func)
     - as signoff-1.0-final
     - 0
     - 5,006
     - `release-1.0-final <release-1.0-final.rst>`_
   * - ir-grid
     - drop map, trial grids, GDS (g4, g6)
     - +0.053 (g4), +0.038 (g6)
     - 0
     - +0.004 (g4, g6)
     - 25 edges (g4), 38 edges (g6)
     - 0
     - not recorded
     - `ir-grid <ir-grid.rst>`_
   * - signoff-1.1-rc1
     - GDS, make signoff
     - +0.029
     - 0
     - +0.003 (shift), +0.004 (func)
     - not recorded
     - 0
     - 5,022
     - `signoff-1.1-rc1 <signoff-1.1-rc1.rst>`_
   * - signoff-1.1
     - GDS, make signoff
     - +0.038
     - 0
     - +0.004 (shift), +0.005 (func)
     - 38 edges
     - 0
     - 5,001
     - `signoff-1.1 <signoff-1.1.rst>`_
   * - release-1.1
     - sign-off, --release
     - +0.038
     - 0
     - +0.004 (shift), +0.005 (func)
     - as signoff-1.1
     - 0
     - 5,001
     - `release-1.1 <release-1.1.rst>`_
   * - bench-split
     - RTL, bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `bench-split <bench-split.rst>`_
   * - census-1.1
     - census of release 1.1's build
     - as signoff-1.1
     - as signoff-1.1
     - as signoff-1.1
     - as signoff-1.1
     - as signoff-1.1
     - 5,104
     - `census-1.1 <census-1.1.rst>`_
   * - setup-path
     - timing of releases 1.0 and 1.1's final layouts
     - +0.071 (1.0), +0.038 (1.1)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - `setup-path <setup-path.rst>`_
   * - r12-trials
     - GDS, flow slack (r12a to r12d, exp11)
     - +0.023 (r12a) to +0.080 (r12b)
     - 0
     - +0.004 (r12a), +0.005 (r12d)
     - not recorded
     - 0 (router)
     - not recorded
     - `r12-trials <r12-trials.rst>`_
   * - repair-need
     - timing of r12d's layout without repair buffers
     - +0.071 (extracted, all in place)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - `repair-need <repair-need.rst>`_
   * - signoff-1.2
     - GDS, make signoff
     - +0.078
     - 0
     - +0.004 (shift), +0.005 (func)
     - not recorded
     - 0
     - 4,965
     - `signoff-1.2 <signoff-1.2.rst>`_
   * - release-1.2
     - sign-off, --release
     - +0.078
     - 0
     - +0.004 (shift), +0.005 (func)
     - as signoff-1.2
     - 0
     - 4,965
     - `release-1.2 <release-1.2.rst>`_
   * - repair-trials
     - ECO on r12d's routed block (variant r12e)
     - +0.043 (attempt 1, sign-off)
     - not recorded
     - -0.010 (shift, attempt 1)
     - n/a
     - 0 (router)
     - not recorded
     - `repair-trials <repair-trials.rst>`_
   * - spare-cells
     - GDS, flow with spare cells (sp1); sign-off slack, power, rebuilt and faults
     - +0.059
     - 0
     - +0.003 (shift and func)
     - not recorded
     - 0 (router)
     - 5,013
     - `spare-cells <spare-cells.rst>`_
   * - signoff-1.3-first
     - GDS, make signoff of a1dd2d5, and its --release run
     - +0.059
     - 0
     - +0.003 (shift and func)
     - not recorded
     - 0
     - 5,013
     - `signoff-1.3 <signoff-1.3.rst>`_
   * - signoff-1.3
     - GDS, make signoff of ac2a47c
     - +0.059
     - 0
     - +0.003 (shift and func)
     - not recorded
     - 0
     - 5,013
     - `signoff-1.3 <signoff-1.3.rst>`_
   * - release-1.3
     - sign-off, --release
     - +0.059
     - 0
     - +0.003 (shift and func)
     - as signoff-1.3
     - 0
     - 5,013
     - `signoff-1.3 <signoff-1.3.rst>`_
   * - eco-rehearsal
     - metal-only ECO on sp1 (sp1eco) and on the release build (eco13), with sign-off
     - +0.059
     - 0
     - +0.003
     - n/a
     - 0
     - 5,013
     - `eco-rehearsal <eco-rehearsal.rst>`_
   * - power-1.3
     - power breakdown of run signoff-1.3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `power-1.3 <power-1.3.rst>`_
   * - g14a
     - GDS, sign-off power, slack and clocks; macro clock gates
     - +0.056
     - 0
     - +0.004 (shift)
     - not recorded
     - not run
     - not recorded
     - `power-1.4 <power-1.4.rst>`_
   * - g14b
     - GDS, sign-off power, drop, slack and clocks; new spare sites
     - +0.064
     - 0
     - +0.004 (shift)
     - not recorded
     - not run
     - 4,975
     - `power-1.4 <power-1.4.rst>`_
   * - signoff-1.4-first
     - GDS, make signoff of 8cffad0
     - +0.064
     - 0
     - +0.004 (shift)
     - not recorded
     - 0
     - 4,975
     - `signoff-1.4 <signoff-1.4.rst>`_
   * - signoff-1.4
     - GDS, make signoff of 890e6c4
     - +0.064
     - 0
     - +0.004 (shift)
     - not recorded
     - 0
     - 4,975
     - `signoff-1.4 <signoff-1.4.rst>`_
   * - release-1.4
     - sign-off, --release
     - +0.064
     - 0
     - +0.004 (shift)
     - as signoff-1.4
     - 0
     - 4,975
     - `signoff-1.4 <signoff-1.4.rst>`_
   * - power-1.4
     - power breakdown of run signoff-1.4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `power-1.4 <power-1.4.rst>`_
   * - eco14
     - metal-only ECO on the release 1.4 build, with sign-off
     - +0.064
     - 0
     - +0.004
     - n/a
     - 0
     - 4,975
     - `eco-rehearsal <eco-rehearsal.rst>`_
   * - s0
     - global placement, first plan of dptx_south
     - -0.080
     - -0.152
     - not run
     - not run
     - not run
     - not recorded
     - `south-floorplan <south-floorplan.rst>`_
   * - s1
     - global route, chains in columns
     - +0.056
     - 0
     - +0.005
     - 36
     - not run
     - not recorded
     - `south-floorplan <south-floorplan.rst>`_
   * - s2
     - global route, four bands over the stream columns
     - +0.053
     - 0
     - +0.005
     - 12
     - not run
     - not recorded
     - `south-floorplan <south-floorplan.rst>`_
   * - s3
     - detailed route, with spares
     - +0.038
     - 0
     - +0.005
     - 21
     - 263
     - not recorded
     - `south-floorplan <south-floorplan.rst>`_
   * - s4
     - GDS and sign-off, macros at the base offsets
     - +0.071
     - 0
     - +0.004 (shift)
     - 34
     - 0
     - 4,950
     - `south-floorplan <south-floorplan.rst>`_
   * - s5
     - global placement without spares, for the spare sites
     - +0.019
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - `south-floorplan <south-floorplan.rst>`_
   * - s6
     - GDS and sign-off in the work tree, dptx_south as released
     - +0.053
     - 0
     - +0.004 (shift)
     - 12
     - 0
     - 4,975
     - `south-floorplan <south-floorplan.rst>`_
   * - signoff-1.5-first
     - GDS, make signoff of f71d358, both blocks
     - dptx +0.064, dptx_south +0.053
     - 0
     - +0.004 (shift)
     - 29, 12
     - 0
     - 4,975, 4,975
     - `signoff-1.5 <signoff-1.5.rst>`_
   * - signoff-1.5
     - GDS, make signoff of 99fec04, both blocks
     - dptx +0.064, dptx_south +0.053
     - 0
     - +0.004 (shift)
     - 29, 12
     - 0
     - 4,975, 4,975
     - `signoff-1.5 <signoff-1.5.rst>`_
   * - release-1.5, release-1.5-south
     - sign-off, --release of each block
     - as signoff-1.5
     - 0
     - as signoff-1.5
     - as signoff-1.5
     - 0
     - as signoff-1.5
     - `signoff-1.5 <signoff-1.5.rst>`_
   * - signoff-1.5-check
     - GDS, make signoff of 99fec04 again, both blocks, for the figures of the documents
     - as signoff-1.5
     - 0
     - as signoff-1.5
     - as signoff-1.5
     - 0
     - as signoff-1.5
     - `signoff-1.5 <signoff-1.5.rst>`_
   * - signoff-1.6
     - GDS, make signoff of 201dff9, both blocks; the bench's flush and FIFO depth checks
     - dptx +0.064, dptx_south +0.053
     - 0
     - +0.004 (shift)
     - as signoff-1.5
     - 0
     - 4,975, 4,975
     - `signoff-1.6 <signoff-1.6.rst>`_
   * - release-1.6, release-1.6-south
     - sign-off, --release of each block
     - as signoff-1.6
     - 0
     - as signoff-1.6
     - as signoff-1.5
     - 0
     - as signoff-1.6
     - `signoff-1.6 <signoff-1.6.rst>`_
   * - eco-south
     - metal-only ECO on the dptx_south build, with sign-off
     - +0.053
     - 0
     - +0.004
     - n/a
     - 0
     - 4,975
     - `eco-rehearsal <eco-rehearsal.rst>`_
   * - proof-trials
     - the macro access proof's final leg on the release 1.6 layouts, by
       budget, hints and threads
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `signoff-1.7 <signoff-1.7.rst>`_
   * - signoff-1.7-first
     - GDS, make signoff of 8b4a2a2, both blocks, SIGNOFF PASS for each;
       stopped in the proof, whose final leg of dptx found no relation in
       three attempts of 7 min
     - as signoff-1.6
     - 0
     - as signoff-1.6
     - as signoff-1.5
     - 0
     - as signoff-1.6
     - `signoff-1.7 <signoff-1.7.rst>`_
   * - signoff-1.7
     - GDS, make signoff of 4685940, both blocks; the macro access proof,
       exact flush bound, spread check and 17 fault cases
     - dptx +0.064, dptx_south +0.053
     - 0
     - +0.004 (shift)
     - as signoff-1.5
     - 0
     - 4,975, 4,975
     - `signoff-1.7 <signoff-1.7.rst>`_
   * - release-1.7, release-1.7-south
     - sign-off, --release of each block
     - as signoff-1.7
     - 0
     - as signoff-1.7
     - as signoff-1.5
     - 0
     - as signoff-1.7
     - `signoff-1.7 <signoff-1.7.rst>`_
   * - eco-south-1.7
     - metal-only ECO on run signoff-1.7's dptx_south build, with sign-off
     - +0.053
     - 0
     - +0.004
     - n/a
     - 0
     - 4,975
     - `eco-rehearsal <eco-rehearsal.rst>`_
   * - signoff-1.9-first
     - sign-off of both blocks, make signoff of 8003a9d, SIGNOFF PASS for
       each; dptx_south's scan-shift failed on an inverted pair in the
       scan_en tree
     - +0.057
     - 0
     - +0.003
     - 0
     - 0
     - 4,948
     - `signoff-1.9 <signoff-1.9.rst>`_
   * - signoff-1.9
     - both blocks, make signoff of 7323d33, exit 0, SIGNOFF PASS for
       each; release-1.9 and release-1.9-south passed
     - dptx +0.057, dptx_south +0.051
     - 0
     - +0.003 (FF)
     - 0
     - 0
     - 4,948, 4,945
     - `signoff-1.9 <signoff-1.9.rst>`_
   * - signoff-1.8-first
     - sign-off of dptx, make signoff of 5a0dafb; stopped after four fault
       cases' bench compiles failed on a full disk (faults 15 of 19)
     - as signoff-1.7
     - 0
     - as signoff-1.7
     - as signoff-1.5
     - 0
     - as signoff-1.7
     - `signoff-1.8 <signoff-1.8.rst>`_
   * - signoff-1.8-second
     - sign-off of both blocks, make signoff of 5a0dafb, SIGNOFF PASS for
       each; stopped in the proof, whose synth leg searched unguided for
       over 14 min
     - as signoff-1.7
     - 0
     - as signoff-1.7
     - as signoff-1.5
     - 0
     - as signoff-1.7
     - `signoff-1.8 <signoff-1.8.rst>`_
   * - signoff-1.8
     - GDS, make signoff of 7a3951c, both blocks, exit 0; the proof's synth
       leg and 19 fault cases
     - dptx +0.064, dptx_south +0.053
     - 0
     - +0.004 (shift)
     - as signoff-1.5
     - 0
     - 4,975, 4,975
     - `signoff-1.8 <signoff-1.8.rst>`_
   * - release-1.8, release-1.8-south
     - sign-off, --release of each block
     - as signoff-1.8
     - 0
     - as signoff-1.8
     - as signoff-1.5
     - 0
     - as signoff-1.8
     - `signoff-1.8 <signoff-1.8.rst>`_
   * - proof-repetitions
     - five runs of make macro-proof for each block on run signoff-1.8's
       build
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `signoff-1.8 <signoff-1.8.rst>`_
