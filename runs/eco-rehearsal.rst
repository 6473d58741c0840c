.. ======================================================================
.. eco-rehearsal.rst
.. Metal-only ECO rehearsed on the spare cells: sp1eco, eco13, eco14, eco-south, eco-south-1.7
.. ======================================================================

=============
eco-rehearsal
=============

Release 1.3's spare cells are there so that a late fix can be made in the
metal layers alone. This record rehearses such a fix once on the release
candidate (run sp1eco, on run sp1) and once on the release build itself
(run eco13, on run signoff-1.3's build), and again on release 1.4's build
(run eco14, on run signoff-1.4's build), with ``make eco-metal`` and the
sign-off configuration signoff/dptx_eco.toml, whose [frozen] check keeps
the base layers, the pins and the outline of the start.

The trial change
================

tests/eco/trial.patch is a deliberate trial change, not a fix, of the size
of a typical late one: each lane framer gets a register ``header_sent``,
set by a valid block start and cleared by the data path reset, and the
framer marks a block's sync header only once it is set, so that the first
block after reset goes without the mark. That is four flip-flops and
sixteen gates in the east half, where the lanes lie. The released RTL
stays as it is; ``make eco-rtl`` patches a copy of rtl/ in
build/flow/eco/VARIANT, writes a design description that lists it, and
``make eco-synth`` synthesizes it there.

tests/eco/trial.eco is the gate-level form of the change, written by hand
from the RTL (no tool here computes a functional patch). With h the old
next state of framed_header, S the new register and R the data path
reset: S' = NOR2(R, AOI22(h, h, S, S)) and framed_header' = AO32(h, S, S,
0, 0), with S from the spare flip-flop's QN through an inverter. The
equivalence of the changed layout with the changed RTL's netlist is what
proves the patch.

The script
==========

flow/eco_metal.tcl runs the six steps of the specification's rule:

1. It reads the routed database and the changed RTL's netlist, and stops
   unless the patch brings exactly the registers that the changed netlist
   adds and the changed netlist keeps every register of the start
   (FLW-0972, FLW-0973).
2. It maps each gate, in the patch's order, onto the free spare of its
   kind nearest the mean place of the registers and spares it connects.
3. It disconnects the spares' inputs from their tie cells and the changed
   register pins from their nets, and joins the new nets.
4. It takes up the wires of the touched nets only and routes them again
   (incremental global route, detailed route), then stops if any instance
   was added, removed, moved, turned or swapped (FLW-0983).
5. It extracts the parasitics.
6. It times func and shift at the flow's slow and fast corners.

The final report and GDS of the changed layout are then written as the
ECO variant's, with no fill step. ``make eco-metal-faults`` runs the
script on tests/cases/eco_missing_register.eco, the patch without lane 3,
and passes only if it stops with FLW-0972; it did on run sp1eco. The base
layer guard (FLW-0983) has not been seen to fail, as no patch here moves
an instance.

Run sp1eco: rehearsal on the candidate
======================================

``make eco-metal FLOW_VARIANT=sp1eco ECO_START=sp1`` took 55 s after the
synthesis of the changed RTL (25,765 cells, 6,083 registers). Its first
try stopped at step 1 and is not a run: the register names of the netlist
and the database were not brought to one form (the database escapes the
brackets), so every register looked new; the script now drops the
escapes. The mapping took the four gates and the flip-flop of each lane
from one cluster, sites 08, 11, 20 and 34, at x = 88 to 95 um by the
lanes, 0.3 to 7.5 um from the places each gate connects to.

===========================================  =======================
Figure                                       sp1eco
===========================================  =======================
spares used                                  20 (4 SDFHx1, 4 INVx1,
                                             4 AOI22, 4 NOR2, 4 AO32)
inputs connected, register pins moved        48, 4
nets touched: new / with wires rerouted      20 / 14
wire length, before and after                229,715 / 229,809 um
vias, before and after                       326,121 / 326,283
detailed route violations                    0
instances as at the start                    76,249 of 76,249
===========================================  =======================

The script's own timing after extraction, against the start's ECO stage:

=============  ===========================  ===========================
Mode, corner   sp1eco setup / hold (ps)     sp1 setup / hold (ps)
=============  ===========================  ===========================
func, slow     +43.6 / +44.5                +43.8 / +44.4
func, fast     +312.4 / +5.1                +312.5 / +5.1
shift, slow    +905.3 / +28.4               +905.6 / +28.1
shift, fast    +957.1 / +3.9                +957.2 / +3.9
=============  ===========================  ===========================

Run sp1eco-signoff was::

    signoff run signoff/dptx_eco.toml -D variant=sp1eco -D start=sp1 \
      -D design=build/flow/eco/sp1eco/design.json \
      -D synth=build/flow/eco/sp1eco/synth/dptx.v \
      --only lock,frozen,equiv,rtl,structure,crossings,placement,routing,antenna,slack,electrical,drc,lvs

and took 9 min 11 s. Every check it ran passed (antenna is N/A: the kit
has no antenna rules)::

    PASS  lock         3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    figures: ... cell_area_um2=5012.6 wire_length_um=2.2981e+05 setup_slack_ns=0.0591 hold_slack_ns=0.00313

Frozen found 0 changes to the base layers, pins and outline, with 0 cells
added, removed, resized or moved and 34 nets rerouted. Equiv proved all
6,088 registers' next states, 122 outputs and 1,312 macro inputs equal to
the changed RTL's netlist, with scan_en = 0. Rtl proved 5,978 of 6,088
next states against the changed RTL and found no difference in 64 random
runs of 20,000 cycles on the other 110 (RS encoder parity bits). Setup at
SS stayed +59.1 ps and hold +3.1 ps, as on the start (run sp1-signoff).

Run eco13: rehearsal on the release build
=========================================

In the clone of run signoff-1.3, after its ``make signoff``, ``make
eco-metal FLOW_VARIANT=eco13 ECO_START=base`` took 49 s with the
synthesis of the changed RTL and mapped every gate onto the same spares
as run sp1eco; its final DEF has the MD5 of sp1eco's (6fe6612c...), since
the start's equals run sp1's. ``make eco-metal-faults FLOW_VARIANT=eco13``
stopped on the patch without lane 3 with FLW-0972 and passed.

Run eco13-signoff was the configuration of sp1eco-signoff with every
check of the layout and timing groups that a changed layout can be judged
by::

    signoff run signoff/dptx_eco.toml -D variant=eco13 -D start=base \
      -D design=build/flow/eco/eco13/design.json \
      -D synth=build/flow/eco/eco13/synth/dptx.v \
      --only lock,frozen,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions

It took 12 min 57 s. 21 checks passed: lock, placement, grid, size,
structure, macros, crossings, equiv, frozen, parasitics, electrical,
slack, corners, lvs, rtl, routing, drc, clocks, constrained, exceptions
and sdc (antenna N/A). Frozen found 0 changes to the base layers, pins and
outline of run signoff-1.3's final DEF. Setup at SS stayed +59.1 ps and
hold +3.1 ps, wire length 229,809 um.

Power and ir ended in error, and the verdict is therefore SIGNOFF FAIL::

    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    the workload test=workload fails on the final netlist: BENCH FAIL 6 errors,
    after: ERROR at 59.637 ns: link start near cycle 46: 0 consistent block
    starts for lane counts '{'h4}

Both take their activity from the locked bench's workload run on the
final netlist, and the bench describes the released function: it expects
the sync header mark on the first block after reset, which the trial
change takes away. The failure is the bench seeing the changed function
on the changed layout, as intended, and not a fault of the layout; the
power and drop of the changed layout were therefore not measured. The
drop of a layout whose only change is 94 um of wire on 34 nets was not
estimated otherwise.

Run eco14: rehearsal on release 1.4
===================================

Release 1.4 has 56 spare clusters at new sites and every guard of the
ECO script that a patch can trip now has a fault case (tools/README.rst,
Guards of the metal-only ECO). In the clone of run signoff-1.4, after its
``make signoff`` and ``--release`` runs, ``make eco-metal FLOW_VARIANT=eco14
ECO_START=base`` took 1 min 16 s with the synthesis of the changed RTL
(25,894 cells). It mapped the four gates and the flip-flop of each lane
onto one cluster, sites 10, 13, 27 and 42 by the lanes, 0.3 to 5.3 um
from the places each gate connects to. The same run on the work tree's
build of the same layout (its final DEF has the MD5 of the clone's,
a7137fbf...) gave a final DEF of the same MD5 (29c9adc5...).

===========================================  =======================
Figure                                       eco14
===========================================  =======================
spares used                                  20 (4 SDFHx1, 4 INVx1,
                                             4 AOI22, 4 NOR2, 4 AO32)
inputs connected, register pins moved        48, 4
nets touched                                 35, 15 of them with wires
                                             taken up and routed again
wire length, before and after                227,426 / 227,516 um
vias, before and after                       315,847 / 315,981
antenna violations                           0
instances as at the start                    76,191 of 76,191
===========================================  =======================

The script's own timing after extraction, against the start's ECO stage:

=============  ===========================  ===========================
Mode, corner   eco14 setup / hold (ps)      release setup / hold (ps)
=============  ===========================  ===========================
func, slow     +59.4 / +43.0                +59.4 / +43.0
func, fast     +315.2 / +5.0                +315.2 / +5.0
shift, slow    +908.7 / +36.1               +908.7 / +35.2
shift, fast    +958.6 / +4.9                +958.7 / +4.9
=============  ===========================  ===========================

``make eco-metal-faults FLOW_VARIANT=eco14`` then ran its twelve cases in
1 min 5 s, and each stopped with its own code and wrote no database::

    eco_spares_exhausted.eco     FLW-0981  pass  stopped, no 6_1_fill.odb
    eco_unknown_pin.eco          FLW-0982  pass  stopped, no 6_1_fill.odb
    the ECO stopped with the expected error on all 12 fault cases

Run eco14-signoff left power and ir out, since their workload is the
locked bench, which fails on the changed function (run eco13-signoff)::

    signoff run signoff/dptx_eco.toml -D variant=eco14 -D start=base \
      -D design=build/flow/eco/eco14/design.json \
      -D synth=build/flow/eco/eco14/synth/dptx.v \
      --only lock,frozen,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions \
      --out build/signoff/eco14

It took 11 min 4 s, and every check it ran passed::

    PASS  frozen       3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    figures: synth_cells=25894 ... cell_area_um2=4975 wire_length_um=2.2752e+05 ... setup_slack_ns=0.06439 hold_slack_ns=0.003995
    SIGNOFF PARTIAL dptx (not signed off): 21 passed; not applicable: antenna; not run: design, bench, coverage, mutants, gatesim, power, ir, rebuilt, levels, goals, faults, record

The excerpt leaves out lock, placement, grid, size, structure, macros,
crossings, parasitics, electrical, corners, routing, clocks, constrained,
exceptions and sdc, which passed too. Frozen found 0 changes to the base
layers, pins and outline of run signoff-1.4's final DEF. Equiv proved all
6,098 registers' next states, 122 outputs and 1,312 macro inputs equal to
the changed RTL's netlist, with scan_en = 0. Rtl proved 5,993 of 6,098
next states against the changed RTL and found no difference in 64 random
runs of 20,000 cycles. Setup at SS stayed +64.4 ps and hold +4.0 ps, as
on the release.

Not run, and why
================

- design, bench, coverage, mutants, gatesim: the locked bench describes
  the released function, and the trial change alters it (the bench fails
  on it, as power and ir show). The bench is not changed for a trial.
- power, ir: run in eco13-signoff, where they failed on that bench
  (above), and left out of eco14-signoff for the same reason.
- rebuilt, faults, record, goals, levels: they judge the release's own
  hand-off, fault cases, recorded figures and bench goals, not a trial
  change; levels has no hardened block to judge.
- The scan-shift run: the used spare flip-flops stay out of the chains,
  and the chains are those of the release (the scan trace passed on the
  changed netlist of run signoff-1.3-first's build, 46 spares tied out).

Verdict
=======

The rehearsal passed sign-off's frozen check with the base layers, pins
and outline kept, on the first attempt and again on the release builds
of 1.3 and 1.4, and the changed layout is proved equal to the changed
RTL. No second or third attempt was needed. The power and drop of the
changed layout stay unmeasured for the reason above.

Run eco-south: rehearsal on dptx_south
======================================

The derivative of release 1.5 has 50 spare clusters at sites of its own.
On the work tree's build of the variant south, whose final DEF has the
MD5 of run signoff-1.5's (deedc592...), ``make eco-metal
FLOW_VARIANT=south_eco ECO_START=south`` took 56 s with the synthesis of
the changed RTL. It mapped the trial change of tests/eco/ onto clusters
42, 41, 39 and 48 by the lane framers, 0.3 to 8.0 um from the places each
gate connects to.

===========================================  =======================
Figure                                       eco-south
===========================================  =======================
spares used                                  20 (4 SDFHx1, 4 INVx1,
                                             4 AOI22, 4 NOR2, 4 AO32)
inputs connected, register pins moved        48, 4
nets touched                                 33, 13 of them with wires
                                             taken up and routed again
wire length, before and after (sign-off)     222,656 / 222,760 um
vias, before and after (sign-off)            312,905 / 313,032
instances as at the start                    75,058 of 75,058
===========================================  =======================

The script's own timing after extraction, against the start's ECO stage:

=============  ===========================  ===========================
Mode, corner   eco-south setup / hold (ps)  start setup / hold (ps)
=============  ===========================  ===========================
func, slow     +48.2 / +46.0                +48.3 / +46.0
func, fast     +336.2 / +5.1                +334.9 / +5.1
shift, slow    +894.9 / +34.8               +895.2 / +34.7
shift, fast    +950.6 / +4.8                +950.8 / +4.7
=============  ===========================  ===========================

``make eco-metal-faults FLOW_VARIANT=south_eco`` ran its twelve cases in
1 min 17 s, and each stopped with its own code and wrote no database; the
case of 57 AO32 gates exhausts the derivative's 50 clusters as it does the
base block's 56::

    eco_spares_exhausted.eco     FLW-0981  pass  stopped, no 6_1_fill.odb
    the ECO stopped with the expected error on all 12 fault cases

Run eco-south-signoff, with signoff/dptx_south_eco.toml, left the
function group, power and ir out, as run eco14-signoff did::

    signoff run signoff/dptx_south_eco.toml -D variant=south_eco -D start=south \
      -D design=build/flow/eco/south_eco/design.json \
      -D synth=build/flow/eco/south_eco/synth/dptx.v \
      --only lock,frozen,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions \
      --out build/signoff/south_eco

It took 22 min 37 s beside other runs, and every check it ran passed::

    PASS  frozen       3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    figures: synth_cells=25894 ... cell_area_um2=4974.8 wire_length_um=2.2276e+05 ... setup_slack_ns=0.053075 hold_slack_ns=0.004048
    SIGNOFF PARTIAL dptx_south (not signed off): 21 passed; not applicable: antenna; not run: design, bench, coverage, mutants, gatesim, power, ir, rebuilt, levels, goals, faults, record

The frozen check kept the base layers, the pins and the outline of the
derivative's start. Its power and drop were not measured, for the reason
given for run eco14.

Run eco-south-1.7: rehearsal on the sign-off build
==================================================

Run eco-south was made on a work-tree build whose final DEF had the MD5
of run signoff-1.5's, not on a clean sign-off build (integration notes,
section 9.1, item 24). Run eco-south-1.7 repeats it in the clone of run
signoff-1.7 itself, after its ``make signoff``, on the variant south,
whose final DEF is deedc592..., as in release 1.5. ``make eco-metal
FLOW_VARIANT=south_eco ECO_START=south NUM_CORES=4`` took 26 s with the
synthesis of the changed RTL and mapped the trial change onto the same
clusters, 42, 41, 39 and 48, 0.3 to 8.0 um from the places each gate
connects to::

    ECO metal: 20 spares used, 48 inputs connected, 4 register pins moved, 33 nets touched
    ECO metal: 13 wires taken up and routed again
    ECO metal: base layers kept, 75058 instances as at the start
    ECO metal func slow: setup 48.2 ps, hold 46.0 ps
    ECO metal func fast: setup 336.2 ps, hold 5.1 ps
    ECO metal shift slow: setup 894.9 ps, hold 34.8 ps
    ECO metal shift fast: setup 950.6 ps, hold 4.8 ps

Every figure equals run eco-south's. The changed layout's final DEF has
the MD5 42268c44be289d32190d5fcf22708037. ``make eco-metal-faults
FLOW_VARIANT=south_eco`` ran its twelve cases in 30 s, and each stopped
with its own code and wrote no database::

    eco_spares_exhausted.eco     FLW-0981  pass  stopped, no 6_1_fill.odb
    eco_unknown_pin.eco          FLW-0982  pass  stopped, no 6_1_fill.odb
    the ECO stopped with the expected error on all 12 fault cases

Run eco-south-1.7-signoff ran the command of run eco-south-signoff in the
same clone, with ``--out build/signoff/south_eco``, beside run
release-1.7. It took 8 min 21 s, and every check it ran passed::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    figures: synth_cells=25894 ... cell_area_um2=4974.8 wire_length_um=2.2276e+05 ... setup_slack_ns=0.053075 hold_slack_ns=0.004048
    SIGNOFF PARTIAL dptx_south (not signed off): 21 passed; not applicable: antenna; not run: design, bench, coverage, mutants, gatesim, power, ir, rebuilt, levels, goals, faults, record

The figures are run eco-south-signoff's, and the frozen check kept the
base layers, the pins and the outline of run signoff-1.7's final DEF of
``dptx_south``. Power, drop and the function checks were left out for the
reason given for run eco14. The derivative's rehearsal now stands on the
sign-off build itself, and integration notes item 24 is closed.
