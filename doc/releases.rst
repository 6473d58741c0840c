.. ======================================================================
.. releases.rst
.. Releases of aquamarine-dptx: history, figures and comparisons
.. ======================================================================

==========================
aquamarine-dptx releases
==========================

This document gives each release of the block, what it changed, the
figures that describe it beyond the README's table of targets, its worst
setup path, and the comparisons between releases and between the two
blocks. Every figure names the run that made it; the records of the runs
are in runs/. The listed weaknesses of both blocks stand in one list, in
the integration notes, section 9.

1 Releases
==========

The table below gives each release, its commit, the runs that signed it
off and their verdict.

=======  =======  ============================================================  ==========
Release  Commit   Runs                                                          Verdict
=======  =======  ============================================================  ==========
1.9      7323d33  signoff-1.9 (``make signoff``, both blocks), release-1.9      signed off
                  and release-1.9-south (``--release``)
1.8      7a3951c  signoff-1.8 (``make signoff``, both blocks), release-1.8      signed off
                  and release-1.8-south (``--release``)
1.7      4685940  signoff-1.7 (``make signoff``, both blocks), release-1.7      signed off
                  and release-1.7-south (``--release``), eco-south-1.7 and
                  eco-south-1.7-signoff (ECO rehearsal on dptx_south)
1.6      201dff9  signoff-1.6 (``make signoff``, both blocks), release-1.6      signed off
                  and release-1.6-south (``--release``)
1.5      99fec04  signoff-1.5 (``make signoff``, both blocks), release-1.5      signed off
                  and release-1.5-south (``--release``), eco-south and
                  eco-south-signoff (ECO rehearsal on dptx_south)
1.4      890e6c4  signoff-1.4 (``make signoff``), release-1.4 (``--release``),  signed off
                  eco14 and eco14-signoff (ECO rehearsal)
1.3      ac2a47c  signoff-1.3 (``make signoff``), release-1.3 (``--release``),  signed off
                  eco13 and eco13-signoff (ECO rehearsal)
1.2      f7cfa48  signoff-1.2 (``make signoff``), release-1.2 (``--release``)   signed off
1.1      02b7b06  signoff-1.1 (``make signoff``), release-1.1 (``--release``)   signed off
1.0      53c8ec9  signoff-1.0-final (``make signoff``), release-1.0-final       signed off
                  (``--release``)
=======  =======  ============================================================  ==========

2 Release 1.9
=============

Release 1.9 widens the M7 bands for the top's display buses from a third
of the core width, rounded down to M7 pitches, to a third of the block's
M7 tracks, rounded up, with the band edges on M7 tracks (specification,
sections 5.2 and 7.3). Both blocks were laid out again from the same RTL,
constraints and flow settings, and their hand-off views were rebuilt.
The floorplan check counts the tracks and has two new fault cases. The
scan chain tracer follows the inverter pairs with which timing repair
now rebuffers scan_en in ``dptx_south``. The table below gives the main
figures of run signoff-1.9 against run signoff-1.8, whose layouts were
those of release 1.5.

================================  ===================  ======================
Figure                            dptx, 1.8 to 1.9     dptx_south, 1.8 to 1.9
================================  ===================  ======================
M7 tracks left to the top         514 to 538           772 to 795
setup slack, func, SS             +64.4 to +56.6 ps    +53.1 to +51.2 ps
hold slack, worst (FF)            +4.0 to +3.3 ps      +4.0 to +3.7 ps
workload power at TT              58.69 to 58.59 mW    58.85 to 58.91 mW
static drop, worst rail           1.18 to 1.34%        1.34 to 1.34%
placed cells without fill         35,572 to 35,268     34,333 to 33,852
================================  ===================  ======================

3 Release 1.8
=============

3.1 Changes
-----------

Release 1.8 changes the macro access proof and adds two fault cases, and
changes nothing that the layouts are built from: the RTL, the
constraints, the flow and its settings, the pin lists and the hand-off
views are those of release 1.5. Run signoff-1.8 rebuilt both blocks from
a clean clone of commit 7a3951c with the final DEFs of release 1.5, so
every figure of the layouts in sections 5 and 6 holds for release 1.8.
The bench is that of release 1.7, commit 4685940, and the lock compares
it.

- The proof's netlist leg compares the staged version with the flow's
  synthesized netlist, guided by the stages of the flow's synthesis, and
  sign-off's equiv of the same run carries the claim to each final
  netlist (design review, section 7.1). Release 1.7's final legs, which
  searched unguided and did not repeat, are gone, and so is the retry.
- The gate fault goes through the flow's own synthesis command.
- Two RTL defects across a flush, one bit of one old group inverted and
  two adjacent old groups exchanged, join sign-off's fault cases in both
  blocks (design review, section 7.3).

3.2 Figures of the changed checks
---------------------------------

From run signoff-1.8 and the proof repetitions on its build, whose
record gives them by block and leg:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Specification
     - Run signoff-1.8, both blocks
   * - macro accesses and outputs against release 1.3
     - equal
     - proved on the RTL both ways and on the synthesized netlist; sign-off's
       equiv proved 1,312 of 1,312 macro inputs of each final netlist equal
       to that netlist
   * - verdicts of the proof's legs in five runs a block
     - the same in every run
     - the same in all ten, with no retry
   * - ``make signoff``
     - exit 0
     - exit 0 in 43 min 1 s, against 69 min 14 s in run signoff-1.7
   * - fault cases caught
     - each
     - 19 of 19 for each block, the two new ones among them
   * - coverage, mutants
     - 90%; 26 of 30 and 14 of 20
     - 100% of 741 lines and 280 branches; 29 of 30 and 20 of 20

4 Release 1.7
=============

4.1 Changes
-----------

Release 1.7 adds a formal proof, exact bounds and new fault cases, and
changes nothing that the layouts are built from: the RTL, the constraints,
the flow and its settings, the pin lists and the hand-off views are those
of release 1.5. Run signoff-1.7 rebuilt both blocks from a clean clone of
commit 4685940 with the final DEFs of release 1.5 (a7137fbf... for
``dptx``, deedc592... for ``dptx_south``), so every figure of the layouts
in sections 5 and 6 holds for release 1.7. Its sign-off passed for both
blocks, but the run exited 2: memory ran out when the release runs were
started beside it, and the recipe of each block ended during the proof.
``dptx``'s proof and the checks after the proof passed when run again on
the same build (record signoff-1.7).

- ``make macro-proof``, a new step of each block's ``make signoff``,
  proves that the gated macros get exactly the accesses of release 1.3,
  and the block its outputs, on the RTL and on both final netlists
  (design review, section 7.1).
- The specification derives the disp_rst_n flush bound exactly, 18 ls_clk
  cycles where release 1.6 gave 26, and the spread of words at a fall of
  ``ready`` with grants, 125 to 128 a stream and 61 to 64 for packets
  (sections 3.4 and 4.5). The bench checks both and reaches both; its
  changes are additions but for the lowered bound.
- Seven fault cases join sign-off's ten in both blocks: four for the new
  checks and three RTL defects across a flush (design review, sections
  7.2 and 7.3).
- The derivative's ECO rehearsal was repeated on the sign-off build.

4.2 Figures of the new checks
-----------------------------

From run signoff-1.7, whose record gives them by run and leg:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Specification
     - Run signoff-1.7, both blocks
   * - last old group on the PHY after a disp_rst_n fall
     - within 18 ls_clk cycles
     - 18 cycles at the latest, 4,043 old groups carried after 108 falls
   * - after an ls_rst_n fall
     - within 4 ls_clk cycles
     - 4 cycles at the latest, 224 old groups after 106 falls
   * - after a restart's applying edge
     - within 1 ls_clk cycle
     - 1 cycle at the latest, 17 old groups after 89 restarts
   * - words taken less read out at a fall of ``ready`` with grants
     - 125 to 128 a stream, 61 to 64 for packets
     - both ends reached on each of the five FIFOs in the ``fifo`` run
   * - macro accesses and outputs against release 1.3
     - equal
     - proved on the RTL both ways and on each final netlist
   * - fault cases caught
     - each
     - 17 of 17 for each block, the seven new ones among them
   * - coverage, mutants
     - 90%; 26 of 30 and 14 of 20
     - 100% of 741 lines and 280 branches; 29 of 30 and 20 of 20

5 Release 1.6
=============

5.1 Changes
-----------

Release 1.6 changes the testbench, the specification and the sign-off
fault cases, and nothing that the layouts are built from: the RTL, the
constraints, the flow and its settings, the pin lists and the hand-off
views are those of release 1.5. Run signoff-1.6 rebuilt both blocks from a
clean clone of commit 201dff9 with the final DEFs of release 1.5
(a7137fbf... for ``dptx``, deedc592... for ``dptx_south``) and the same
GDS checksums, and wrote the same rows of runs/signoff.csv, so every
figure of the layouts in sections 5 and 6 holds for release 1.6.

- The specification gains section 3.4, which states which words reach the
  PHY across a disp_rst_n pulse, an ls_rst_n pulse or a lane-count
  restart, and the bounds of the flush window from the RTL's synchronizer
  and register depths. Section 4.5 gives each FIFO's depth as the words
  that it takes with no grants.
- The bench judges every data slot against that rule: the old words
  carried after a flush's event continue in order within the bound, and
  the first new word is exactly the first word taken after ready
  returned. Ready must be 0 at the specified times, and ready falls at
  exactly 132 words on every stream port and 68 on the packet port with
  no grants, stream 1 included. All of it is added to tb/; no line of
  release 1.5's bench was changed.
- Six fault cases plant a bad input for each new check, in both blocks'
  sign-off (design review, section 6).

5.2 Figures of the new checks
-----------------------------

From run signoff-1.6, whose record gives them by run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Specification
     - Run signoff-1.6, both blocks
   * - last old group on the PHY after a disp_rst_n fall
     - within 26 ls_clk cycles
     - 16 cycles at the latest, 110 old groups carried after 9 falls
   * - after an ls_rst_n fall
     - within 4 ls_clk cycles
     - 4 cycles at the latest, 224 old groups after 106 falls
   * - after a restart's applying edge
     - within 1 ls_clk cycle
     - 1 cycle at the latest, 17 old groups after 87 restarts
   * - words taken when ready falls with no grants
     - 132 per stream, 68 for packets
     - 132 on each of the four stream ports and 68 on the packet port
   * - fault cases caught
     - each
     - 10 of 10 for each block, the six new ones among them
   * - coverage, mutants
     - 90%; 26 of 30 and 14 of 20
     - 100% of 741 lines and 280 branches; 29 of 30 and 20 of 20

6 Release 1.5
=============

6.1 Changes
-----------

Release 1.5 adds the derivative ``dptx_south`` beside the unchanged
``dptx``, from the same scripts driven by the plan's geometry, and counts
the macro accesses of the power breakdown from the enables at the clock
edges. ``dptx_south`` is specified in the specification, section 7, and
described for the top in the integration notes, section 8.

The clean run of ``make signoff`` of commit 99fec04 (run signoff-1.5)
built ``dptx`` and ``dptx_south`` from one netlist, ended SIGNOFF PASS for
each, with rebuilt 13 of 13 and faults 4 of 4 for each, and every project
check passing on each layout; ``signoff run --release`` on the same build
passed for each configuration (runs release-1.5 and release-1.5-south).
Release 1.5 leaves ``dptx`` as released in 1.4: run signoff-1.5 rebuilt
it with a final DEF of release 1.4's MD5 (a7137fbf...), found every file
of handoff/ equal to the build and passed sign-off with the figures of
release 1.4, so the figures of ``dptx`` keep naming run signoff-1.4, the
run that first measured them. Run signoff-1.5-check, a second clean
``make signoff`` of 99fec04, rebuilt both final DEFs with the same MD5
and gives the figures that the earlier records did not list (record
signoff-1.5).

6.2 State of dptx_south by item
-------------------------------

The table below gives the state of each item of the derivative at
release 1.5. Its listed weaknesses are items 1 to 24 of the integration
notes, section 9.1, but for items 3, 12, 13 and 18, which concern
``dptx`` alone.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - State
   * - Specification section 7, derived before the scripts
     - closed
   * - Floorplan judged at placement and global route (runs s0 to s6), the
       same scripts as the base block driven by the plan
     - closed (record south-floorplan)
   * - Sign-off of signoff/dptx_south.toml, ``--release``
     - closed (runs signoff-1.5, release-1.5-south)
   * - Floorplan, pin, clock, cell, census, hold floor, drop map, power
       breakdown, spare reach, scan shift and four-state checks, each with its
       fault case
     - closed (run signoff-1.5)
   * - Hand-off views named dptx_south in handoff/south/ under the rebuilt
       check
     - closed (13 of 13)
   * - Metal-only ECO rehearsal
     - closed (run eco-south); power and drop of the changed layout not
       measured, as for the base block
   * - CI: placement, ``--early``, floorplan and pin checks of the derivative
       with their fault cases
     - closed

6.3 dptx_south against dptx
---------------------------

Both columns of the table below come from run signoff-1.5, so the
``dptx`` figures are release 1.4's (section 7.1). Overflow is the total of the global
router's final congestion report of the flow, with the gcell edges still
over their adjusted capacity after the repair hooks in brackets (record
south-floorplan).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - dptx
     - dptx_south
   * - setup, func, SS / TT / FF
     - +64.4 / +279.8 / +326.4 ps
     - +53.1 / +293.8 / +341.6 ps
   * - hold, func, SS / TT / FF
     - +41.9 / +19.4 / +4.7 ps
     - +44.8 / +20.1 / +4.4 ps
   * - setup, shift, SS / TT / FF
     - +910.0 / +942.2 / +959.1 ps
     - +897.4 / +934.9 / +951.8 ps
   * - hold, shift, SS / TT / FF
     - +35.6 / +16.5 / +4.0 ps
     - +30.5 / +14.5 / +4.0 ps
   * - ls_clk insertion SS / FF
     - 257.8 / 156.3 ps
     - 299.3 / 178.7 ps
   * - ls_clk skew SS / FF
     - 26.7 / 30.2 ps
     - 42.9 / 32.2 ps
   * - mean arrival at the port registers, SS, ls_clk / disp_clk / reg_clk
     - 231.8 / 230.8 / 243.2 ps
     - 263.5 / 256.1 / 262.5 ps
   * - static drop VDD / VSS
     - 1.18% / 0.98%
     - 1.27% / 1.34%
   * - workload power at TT
     - 58.69 mW
     - 58.85 mW
   * - wire length
     - 227,426 um
     - 222,656 um
   * - global-route overflow (after the hooks)
     - 29 (12)
     - 12 (3)
   * - hold buffers / repair buffers (cell report)
     - 3,659 / 1,516
     - 3,650 / 1,472
   * - hold pads certainly above the hold floor
     - 191
     - 325
   * - clock buffers / clock gates (cell report)
     - 315 / 226
     - 365 / 232
   * - taps and end caps
     - 3,528
     - 2,322
   * - placed cells without fill
     - 35,572
     - 34,333
   * - spare cells, clusters
     - 560, 56
     - 500, 50
   * - utilization: cells, taps and macros over the core (sign-off)
     - 51.60%
     - 51.36%

The derivative's trunk starts at the south edge and its H-tree spans the
148 um width, so its insertion is 41.5 ps longer at SS, and its mean clock
arrivals at the port registers lie 19 to 32 ps later than the base
block's (integration notes, section 8). The drop is highest at the outer
macro columns (integration notes, section 9.1, item 22). Fewer rows are cut by the macros, so the block needs 1,206
fewer taps.

6.4 Worst setup path of dptx_south
----------------------------------

The derivative's worst setup path at SS (+53.1 ps) is the slot
allocator's underrun counter, from ``underrun_count[96]`` to
``underrun_count[127]``, a chain of 24 cells whose capture register hangs
on a shorter branch of the allocator's tree and sees the clock 48.7 ps
before the launch register does (timing report of run signoff-1.5). The
release keeps 30 ps, so the path was left as it is.

7 Release 1.4
=============

7.1 Changes
-----------

Release 1.4 gates each macro clock on its accesses (specification,
section 5.6) and stages a FIFO write word only when it is accepted, which
takes the workload power from 89.97 mW to 58.69 mW, places the spare
clusters again on its own placement, and gives every guard of the
metal-only ECO a fault case. Its pins, outline, band, grid and macro
places are those of release 1.3, and its abstract equals release 1.3's.
Record power-1.3 found the cause before the RTL was touched: of release
1.3's 89.97 mW, 34.08 mW was the macros' clock pins, whose views charge
1.345 pJ on every transition whatever the enables, and only 10.2% of
their edges carried an access. The target of 70.0 mW was met at the
first attempt (runs g14a, 58.63 mW, and g14b, the release layout,
58.69 mW), so no second attempt was made.

Every figure of release 1.4 comes from run signoff-1.4: one ``make
signoff`` from a clean checkout of commit 890e6c4, which rebuilt the
block to GDS with its ECO stage, wrote the views and the hand-off folder,
and ran ``signoff run signoff/dptx.toml --record`` and the project's own
checks.

7.2 Cells by class
------------------

The cell report of run signoff-1.4 by class (``make cell-report``) is
given below.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Class
     - Instances
   * - spare cells (56 clusters, their ties included)
     - 560
   * - taps and end caps
     - 3,528
   * - ties (one on each macro's write mask)
     - 9
   * - macros
     - 9
   * - clock gates (17 regional, 10 macro, 123 inferred, 76 clones of inferred
       gates)
     - 226
   * - clock buffers (trunk, tree, balance)
     - 315
   * - hold buffers
     - 3,659
   * - scan enable buffers
     - 299
   * - repair buffers (740 of them at the ports)
     - 1,516
   * - flip-flops
     - 6,079
   * - logic
     - 19,372
   * - placed, without fill
     - 35,572
   * - fill and decap
     - 40,619

The specification's estimate of about 50,000 counts placed instances, so
it compares with the cell report's "placed, without fill" figure, which
takes in every logic cell, flop, clock cell, buffer, tap, tie and spare
but no filler or decap. The block has 35,572 of them, 35,012 without the
spares, below the estimate for two reasons. The plan gave every crossbar
output byte 88 candidates, but only 19 at most are reachable in link order
(design review, DR-17), and four slots per advance, the sizing parameter,
is the only value at which one, two and four lanes all carry whole slots.
The hold buffers, which had inflated the count to 50,542 (run layout-base,
counted the same way), fell to 4,082 once their causes were removed (runs
hold-cells, clock-closure and hold-margins), and to 3,659 in release 1.4.

7.3 State of dptx by item
-------------------------

The table below gives the state of each item of ``dptx``, which release
1.5 left unchanged. Its listed weaknesses are items 1 to 18 of the
integration notes, section 9.1.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - State
   * - RTL, model, bench (locked), coverage, mutants
     - closed
   * - Equivalence, structure, crossings, gate simulation from random starts
     - closed
   * - Macro clock gates: specification, RTL, clocking, a fault that drops one
       write caught by the bench
     - closed (specification, section 5.6; record power-1.4)
   * - Workload power at TT, at most 70.0 mW
     - closed (58.69 mW; 30.60 mW of the 31.28 mW saved is a figure of the
       macro views)
   * - Floorplan, frozen outline, pins placed from the released list, scan
       chains (16), taps, M7 band
     - closed
   * - Spare cells: rule, insertion, reach by unit, census class
     - closed (560 cells; a whole set within 12.48 um)
   * - Metal-only ECO: script, trial change, rehearsal on the release build,
       every guard a patch can trip seen to fail
     - closed (12 of 12 guards; record eco-rehearsal); FLW-0976 and FLW-0983
       cannot be tripped by a patch (tools/README.rst); the changed layout's
       power and drop were not measured, since their workload is the locked
       bench
   * - Hand-off views in the repository under sign-off's rebuilt check;
       project checks as sign-off faults
     - closed (13 of 13, 4 of 4)
   * - Supply grid and static drop, with the aim of 2.4% a rail
     - closed (1.18% VDD, 0.98% VSS)
   * - DRC, LVS
     - closed
   * - Setup (aim of release 1.4: +30 ps at SS) and hold in both modes at
       every corner, with the ECO stage
     - closed (+64.4 ps, +4.0 ps)
   * - ls_clk insertion and skew at SS and FF, macro pins included (clock
       report)
     - closed
   * - Census of the cells, hold floor, power breakdown (macro accesses
       counted from the enables at the clock edges from release 1.5)
     - closed
   * - Hold pads above the floor
     - 191 of 3,659 still reach only endpoints that meet hold without pads
   * - Repair buffers above the floor
     - open since release 1.2: three attempts to take them out of the routed
       block failed (record repair-trials)
   * - Register commit meeting ls_rst_n, ready after a lane-count restart
     - specified (interface description, section 3.3); the bench checks the
       11 ns bound in every run and the 27.75 ns bound after every
       lane-count restart that no reset meets

7.4 Release 1.4 against release 1.3
-----------------------------------

The table below compares the two releases, each figure from the named
run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (signoff-1.3)
     - Release 1.4 (signoff-1.4)
   * - workload power at TT, sign-off power_mw
     - 89.97 mW
     - 58.69 mW
   * - assumed macro power (the specification's 5 mW a macro)
     - 45.00 mW
     - 45.00 mW
   * - macro_power_mw (assumed and the macros' own views)
     - 80.30 mW
     - 49.70 mW
   * - the macros' own views: clock pins / other pins and switching / leakage
     - 34.08 / 0.06 / 1.16 mW
     - 3.48 / 0.06 / 1.16 mW
   * - standard cells (census)
     - 9.66 mW
     - 8.99 mW
   * - clock_power_mw / sequential_power_mw / combinational_power_mw
     - 3.05 / 3.49 / 3.13 mW
     - 2.62 / 3.22 / 3.15 mW
   * - internal / switching / leakage_power_mw
     - 39.83 / 3.97 / 1.17 mW
     - 8.76 / 3.77 / 1.17 mW
   * - census: flip-flops / logic
     - 3.49 / 2.74 mW
     - 3.22 / 2.75 mW
   * - census: clock tree, balance and trunk buffers
     - 2.69 mW, 348 cells
     - 2.33 mW, 315 cells
   * - census: inferred / regional / macro clock gates
     - 0.30 / 0.06 / none mW
     - 0.20 / 0.07 / 0.02 mW
   * - census: hold / repair buffers
     - 0.07 / 0.32 mW
     - 0.08 / 0.32 mW
   * - standard cells by domain: ls_clk / disp_clk / reg_clk (power breakdown)
     - 8.19 / 1.30 / 0.13 mW
     - 8.08 / 0.75 / 0.12 mW
   * - macro clock edges per us, all 18 pins / with an access
     - 12,669.0 / 1,293.6
     - 1,293.6 / 1,293.6
   * - macro write clock edges per us, each stream macro / packet macro
     - 799.9 / 799.9
     - 52.3 to 71.4 / 144.3
   * - macro read clock edges per us, each stream macro / packet macro
     - 607.8 / 607.8
     - 52.3 to 71.4 / 144.3
   * - setup, func, SS / TT / FF
     - +59.1 / +285.5 / +334.1 ps
     - +64.4 / +279.8 / +326.4 ps
   * - hold, func, SS / TT / FF
     - +44.2 / +20.0 / +3.1 ps
     - +41.9 / +19.4 / +4.7 ps
   * - setup, shift, SS / TT / FF
     - +906.0 / +939.4 / +957.4 ps
     - +910.0 / +942.2 / +959.1 ps
   * - hold, shift, SS / TT / FF
     - +26.9 / +11.2 / +3.1 ps
     - +35.6 / +16.5 / +4.0 ps
   * - ls_clk insertion SS / FF (clock report, flip-flops and macro pins)
     - 271.2 / 168.3 ps
     - 257.8 / 156.3 ps
   * - ls_clk skew SS / FF
     - 34.0 / 24.1 ps
     - 26.7 / 30.2 ps
   * - ls_clk macro pins against the ls_clk registers, SS
     - among the sinks, not listed apart
     - 231.2 to 245.9 ps against 231.9 to 257.8 ps
   * - ls_clk macro pins against the ls_clk registers, FF
     - among the sinks, not listed apart
     - 126.2 to 140.1 ps against 136.5 to 156.3 ps
   * - disp_clk macro pins against the disp_clk registers, SS / FF
     - not listed
     - 191.0 to 224.1 against 238.5 to 248.8 ps / 113.9 to 127.6 against 135.6
       to 143.7 ps
   * - mean arrival at the port registers, SS, ls_clk / disp_clk / reg_clk
     - 246.4 / 252.3 / 245.8 ps
     - 231.8 / 230.8 / 243.2 ps
   * - gated share of the ls_clk flops
     - 94.2%
     - 94.2%
   * - static drop VDD / VSS
     - 1.91% / 1.61%
     - 1.18% / 0.98%
   * - standard-cell area, census (sign-off)
     - 5,115.4 um2 (5,012.6)
     - 5,077.8 um2 (4,975.0)
   * - utilization: cells, taps and macros over the core (sign-off)
     - 51.86%, 51.49% without the spares
     - 51.60%, 51.16% without the spares
   * - placed cells without fill (cell report)
     - 36,105
     - 35,572
   * - hold buffers (census), of them at macro pins
     - 3,769, 645
     - 3,659, 637
   * - hold floor: endpoints short of hold plus 5 ps at FF without pads, their
       need
     - 3,395, 79.7 ns
     - 3,203, 77.5 ns
   * - hold pads certainly above that floor
     - 124
     - 191
   * - spare cells, clusters, reach to a whole set
     - 460, 46, 15.30 um
     - 560, 56, 12.48 um
   * - wire length (sign-off)
     - 229,716 um
     - 227,426 um

7.5 Split of the power saving
-----------------------------

The saving of 31.28 mW falls into the two parts below.

- 30.60 mW comes from the macro views' clock-pin energy: 34.08 mW before,
  3.48 mW after, since every macro clock edge now carries an access. The
  views charge the same energy on every edge whatever the enables, so a
  memory with its own enable-gated clock would have charged less before,
  and this part of the saving is a figure of the model, not of a real
  memory.
- 0.68 mW comes from the block's own clock nets and cells. The clock tree
  buffers took 0.36 mW less, with 266 buffers against 295 once the 18
  macro clock pins had left the trees for their gates; the 576 staging
  flip-flops 0.26 mW less (0.357 to 0.095 mW), now clocked only on an
  accepted word; the inferred clock gates 0.11 mW less; the ten new macro
  clock gates take 0.02 mW.

The macros' leakage (1.16 mW) and the assumed 45 mW do not move with any
design change.

7.6 Worst setup path of release 1.4
-----------------------------------

The worst setup path of release 1.4 at SS (+64.4 ps, record signoff-1.4)
runs from the data-path reset register of advance control,
``u_advance_control.datapath_reset``, to the slot allocator's packet rank
``p_rank[2]``: the reset fans out through three buffer and inverter
levels of 28 to 41 loads into the rank logic, whose carry and compare
chain (an OR5, AO32, XOR and XNOR gates, 23 cells in all with the
fan-out) follows. Its launch register hangs on the free-running
north-west branch, 32.8 ps later than the allocator register that
captures it. The path is above the 30 ps that the release keeps.

8 Release 1.3
=============

Release 1.3 adds 460 spare cells for metal-only changes, rehearses such a
change on them, and commits the hand-off views in handoff/ under
sign-off's rebuilt check; its RTL, pins, outline, band, grid and macro
places are those of release 1.2. Its figures stand beside release 1.4's
in section 7.4. Its worst setup path was the slot allocator's
``remaining[13]`` to ``source_count[7]`` carry (+59.1 ps, run
signoff-1.3), like release 1.4's a chain of the allocator.

9 Release 1.2
=============

Release 1.2 recovered area at the frozen outline: it placed the pins from
the released list, removed the five flip-flops with constant data and
lane 0's always-open gear gate from the RTL, the ties without a need and
the hold pads that routing made unneeded, kept 20 ps of setup in hand in
the repairs, and wrote the abstract with fixed obstructions.

10 Release 1.1
==============

Release 1.1 changed the supply grid (specification, section 5.4) and the
interface description and bench for a commit that meets ls_rst_n. Its
worst setup path lost 76.9 ps against release 1.0 (record setup-path;
integration notes, section 9.1, item 18).

11 Release 1.0
==============

Release 1.0's layout equals that of run signoff-1.0 on commit 1f5c049,
whose ``--release`` run (run release-1.0) failed on the locked die-area
goal alone, since the lock then allowed at most 15,734 um2 for an outline
of 15,734.007 um2.
