.. ======================================================================
.. flow.rst
.. Build, test and check targets of aquamarine-dptx
.. ======================================================================

===================================
aquamarine-dptx build and checks
===================================

This document gives the test command that CI runs and its times, the make
targets of the flow and its checks, and how the derivative and a metal-only change
are built with them. The tools behind each step and their versions are
in tools/README.rst.

1 Test command
==============

The test command, which CI runs through ``.ci/run``, is::

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks (ten jobs) beside the flow through global placement (four threads)
with its stage checks, the equivalence of the placed netlist with the RTL,
the early sign-off run on the placed DEF, the floorplan check and the
four-state runs and the pin check against release 1.0, each own check with
a fault case that it must reject. It then places the derivative
(``FLOW_VARIANT=south``) and runs its early sign-off, its floorplan check
and its pin check against doc/pins_south.txt, each with its fault case.
The pins are placed from the released lists (doc/pins.txt,
doc/pins_south.txt), and the pin check holds the placed design to them.
The table below gives the times of ``.ci/run`` on clean clones, each with
an empty HOME on this machine and no other flow or sign-off run beside
it.

=======  ===========  ==========================================
Commit   Time         Note
=======  ===========  ==========================================
87d0ae0  6 min 20 s   release 1.5 with its records
efb0a59  5 min 29 s   the short README, documents only
3a6cb5b  5 min 1 s    documents only
724161b  5 min 7 s    release 1.6 with its records: the bench's new checks
0e08d64  3 min 59 s   release 1.7 with its records: the longer disp_reset and fifo runs
5a0dafb  3 min 59 s   release 1.8 before its records
e26ca94  4 min 1 s    release 1.8 with its records
22ce552  5 min 49 s   release 1.9 with its records: the band fault cases
=======  ===========  ==========================================

2 Make targets
==============

The table below lists every make target of the flow and its checks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make synth``
     - synthesis into build/flow/synth
   * - ``make place``
     - floorplan at the frozen outline, pins at their released shapes
       (doc/pins.txt), macros, taps, grid, scan swap and global placement
   * - ``make check-floorplan``
     - floorplan, outline and scan targets on the placed design
   * - ``make early``
     - ``signoff run --early`` on the placed DEF
   * - ``make equiv``
     - equivalence of the placed netlist with the RTL
   * - ``make cts``, ``grt``, ``route``
     - clock tree, global and detailed routing, each from the stage before
   * - ``make eco``
     - on the routed, extracted block: removal of hold pads that routing left
       without a need, hold repair in both modes, one tie cell for each
       macro's write mask, and routing of the changed nets
   * - ``make final``
     - fill, GDS, the layout picture and the placement picture by unit
   * - ``make flow-all``
     - synthesis to GDS, all of the above in order
   * - ``make clock-report``
     - the project's ls_clk report by regional gate at SS and FF on the final
       layout, with the macro clock pins against the registers of ls_clk and
       disp_clk
   * - ``make cell-report``, ``cell-report-faults``
     - placed instances of the final layout by class, and the tie cells by the
       pins they drive; the fault case (a tie cell that drives nothing) must
       fail
   * - ``make ir-map``
     - each rail's static drop on the final layout from the last sign-off
       run's power, heat maps by layer, the share of each grid stage and a
       picture; ``PDN_TRIAL=file`` tries another grid in memory,
       ``IR_MACRO_MW`` sets the macro power; ``ir-map-faults`` must fail on a
       power table with a row for an instance the layout lacks
   * - ``make check-pins``
     - every pin shape against the list of release 1.0 (doc/pins.txt)
   * - ``make census``, ``census-faults``
     - cells of the final layout by class and cause, with area, leakage at TT
       and SS and workload power; the fault case must fail
   * - ``make hold-floor``, ``hold-floor-faults``
     - endpoints that would miss hold plus 5 ps at FF without any hold pad,
       and the pads above that floor; the fault case (a sign-off hold slack 1
       ps off) must fail
   * - ``make compare-lef LEF_REFERENCE=file``, ``compare-lef-faults``
     - the hand-off abstract against an earlier one (equal pins, nothing open
       that the earlier one obstructs); the fault case must fail
   * - ``make readme-image``, ``readme-placement-image``, ``readme-ir-image``
     - the pictures of the README and the documents in doc/: the routed
       layout, the placement by unit and the drop map
   * - ``make check-layout``
     - utilization, SLVT share, taps, band and chains on the final layout
   * - ``make four-state``
     - four-state power-up and ls_clk reset runs on the RTL and the netlist
   * - ``make scan-shift``
     - a pattern through every scan chain of the routed netlist
   * - ``make views``
     - GDS, LEF, Liberty for each corner and mode, netlist, SPEF, SDC for the
       top, clock reports, in build/views, with the port comparison
   * - ``make handoff``, ``handoff-update``
     - the hand-off folder written from the views into build/handoff;
       ``handoff-update`` copies it over handoff/
   * - ``make check-views-faults``
     - the port comparison must reject a view with four shifted arcs
   * - ``make spare-reach``, ``spare-reach-faults``
     - the spare clusters' reach by unit on the final layout; the check must
       fail with a 5 um aim and on a layout without spares
   * - ``make eco-metal FLOW_VARIANT=NAME [ECO_START=base]``
     - the metal-only ECO of tests/eco/trial.patch and trial.eco (or
       ``ECO_RTL_PATCH``, ``ECO_GATES``) on the spares of ECO_START's routed
       layout, with final report and GDS
   * - ``make eco-metal-faults FLOW_VARIANT=NAME``
     - the ECO must stop with each guard's own error on twelve fault cases in
       tests/cases, one for each guard that a patch can trip
   * - ``make power-breakdown``, ``power-breakdown-faults``
     - the last sign-off run's workload power by part, census class, macro
       clock pin and clock domain, each sum within 0.1 mW of sign-off's
       figure; the fault cases must fail
   * - ``make clock-report-faults``
     - the clock report must fail on the final layout with the macros' read
       clock pins cut off
   * - ``make macro-accesses``
     - the workload on the routed netlist with each macro's clock edges and
       enabled edges counted, which the power breakdown takes
   * - ``make congestion-map [CONGESTION_STAGE=3_3_place_gp]``
     - the global-route congestion map of a stage by direction, with the
       vertical usage by column
   * - ``make macro-proof [FLOW_VARIANT=south]``
     - the macro access proof against release 1.3 on the RTL and on the
       flow's synthesized netlist, with its two fault cases, which must
       fail; sign-off's equiv carries it to the final netlist
       (design review, section 7)
   * - ``make signoff``
     - both blocks from a clean checkout to GDS, views and hand-off folders
       side by side, then each block's sign-off with ``--record`` in turn and
       every check above on each layout

The targets below are run by the ones above, or on request for a part
of their work.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make ci-function``, ``ci-layout``, ``ci-flow``, ``ci-south``
     - the parts of ``make ci``, which runs ``ci-function`` (the sign-off
       command's function checks) beside ``ci-layout``; ``ci-layout`` runs
       ``ci-flow`` (the flow through global placement of ``dptx`` with its
       stage checks, equivalence and early sign-off), ``ci-south`` (the
       derivative's placement, floorplan and pin checks and early sign-off)
       and the four-state runs
   * - ``make check-constraints``, ``check-constraints-faults``
     - both modes' constraints on the placed design, each in a fresh session;
       the fault case, constraints with known gaps, must fail
   * - ``make check-place-faults``
     - the stage checks after global placement must stop the flow on an
       illegal macro and an open supply pin
   * - ``make check-floorplan-faults``, ``check-pins-faults``
     - the fault cases of ``check-floorplan`` (a placed design with known
       faults, each of which must be reported, and two placed designs whose
       M7 bands give the top too few tracks, release 1.8's bands and bands
       one track short, on which the band item must fail) and
       ``check-pins`` (a list with one pin moved by a pitch)
   * - ``make equiv-run``
     - the equivalence run behind ``make equiv``, with scan outputs taken off
       both sides and scan_en held at 0
   * - ``make four-state-rtl``, ``four-state-netlist``, ``four-state-faults``
     - the two four-state runs of ``make four-state``, and its fault case:
       unknown outputs must be reported once ls_rst_n no longer reaches its
       synchronizer, in the RTL and in the netlist
   * - ``make scan-shift-faults``
     - the fault cases of ``make scan-shift``: a scan-in pin cut from its
       chain and a flop whose scan enable is tied low must each fail
   * - ``make views-check``, ``views-compare``
     - the checks of each written view, and the comparison of the views with
       the routed block (``COMPARE_MODES="func shift"`` takes the shift
       views in too)
   * - ``make eco-rtl``, ``eco-synth``
     - the first steps of ``make eco-metal``: the patched RTL with a design
       description that lists it, and its synthesis
   * - ``make layout-image``, ``placement-image``
     - the layout picture and the placement picture by unit in build/flow
   * - ``make signoff-block``
     - one block's part of ``make signoff``, its stages one at a time, then
       its views, hand-off folder, sign-off and checks
   * - ``make macro-proof-equiv``
     - the equivalence legs of ``make macro-proof``, after its property
       proof of the staged write word
   * - ``make clean-flow``
     - removes the flow's results, logs, reports, objects and checks

3 The derivative
================

Every target of the flow and its checks takes ``FLOW_VARIANT=south`` for
the derivative: its results, checks, views (build/views_south) and
hand-off folder (build/handoff_south, committed in handoff/south/) are
its own, and its sign-off configuration is signoff/dptx_south.toml.

4 Metal-only changes
====================

``make eco-metal`` and ``make eco-metal-faults`` make and guard a change
on the spare cells of a routed release. The integration notes, section 7,
give the procedure, the sign-off configuration that judges a change with
the frozen check against its start, and the rehearsals.

5 Build folder
==============

``build/`` may be a link to a folder elsewhere, so that CI and a release
run start empty. Nothing under it is committed.
