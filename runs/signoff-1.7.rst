.. ======================================================================
.. signoff-1.7.rst
.. Clean make signoff and --release runs of release 1.7
.. ======================================================================

===========
signoff-1.7
===========

Release 1.7 adds the macro access proof against release 1.3, the exact
disp_rst_n flush bound, the spread check with grants and seven fault
cases (design review, section 7). The RTL, the constraints, the flow and
its settings, the pin lists and the hand-off views are those of release
1.5, commit 99fec04. This record holds the runs on commit 4685940:
signoff-1.7, release-1.7 and release-1.7-south, the first attempt on
commit 8b4a2a2 (signoff-1.7-first), and the trials of the proof's final
leg on the release 1.6 layouts that set its budget (proof-trials).

Run signoff-1.7
===============

``make signoff NUM_CORES=8`` of commit 4685940, in a fresh clone with a
copy of the locked limits beside it and with build/ empty, ran for 69 min
14 s and exited 2. Both blocks' sign-off runs passed::

    SIGNOFF PASS dptx: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS dptx_south: 30 passed; not applicable: frozen, antenna, levels, record

The exit code comes from two things that happened while each block was
in ``make macro-proof``, its third-last group of project checks:

- The two ``--release`` runs were started side by side beside the proof,
  and memory ran out. The kernel killed both release runs and the first
  attempt of ``dptx``'s final leg (``the run was ended by signal 9``, after
  1,196 s). Its second attempt found no relation after 1,422 s, so
  ``dptx``'s proof failed.
- A ``kill -9`` sent to clear the release runs' orphaned compile jobs
  matched the recipe shell of ``signoff-block`` too, which ended both
  blocks' recipes: ``make[2]: *** [Makefile:312: signoff-block] Killed``.
  The proof of ``dptx_south`` finished and passed, but the steps after
  ``macro-proof`` (spare-reach and its faults, compare-lef-faults,
  census and its faults, power-breakdown and its faults, hold-floor and
  its faults) did not run in either block.

On the same build, with the machine otherwise idle but for the release
runs made one at a time, ``make macro-proof FLOW_VARIANT=base`` then
passed in 145 s, and the steps after it ran for each block with
``make FLOW_VARIANT=VARIANT TARGET``, in the order of ``signoff-block``;
every one passed (182 s for ``dptx_south``, 228 s for ``dptx``).
Every project check of ``make signoff`` before ``macro-proof`` passed on
each layout, each with its fault case, in the run itself.

The lock check compared the project's copy of the locked limits with the
locked files (``dptx``: 2 of 2 items, ``dptx_south``: 1 of 1). Both final
DEFs have the MD5s of run signoff-1.5, so the layouts are unchanged::

    a7137fbfdd84b478a1369bb0618140d1  build/flow/results/asap7/dptx/base/6_final.def
    deedc59230775b0ce1a436c69f7377d9  build/flow/results/asap7/dptx/south/6_final.def

build/handoff/gds_checksums.txt and build/handoff_south/gds_checksums.txt
give the MD5s of release 1.5: d9f01c41... (dptx.gds) and 7c4ab61b...
(merged) for ``dptx``, 30ad27ac... and 6477c61c... for ``dptx_south``.
The rows of runs/signoff.csv that the two ``--record`` runs wrote equal
the committed ones (the clone's work tree was clean after the run). The
function checks, the same for both blocks::

    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed     (741 of 741 lines, 280 of 280 branches)
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed     (29 of 30, 20 of 20)
    PASS  faults       17 of 17 items passed

Macro access proof
==================

``make macro-proof`` runs at four threads. The property proof of the
staged write word gave, for each block in the run and in the rerun::

    stream_fifo: PROVED, 37 signals compared at every step (23 registers), outputs and macro pins equal
    packet_fifo: PROVED, 32 signals compared at every step (23 registers), outputs and macro pins equal
    stream_fifo: DIFFERS at step 1: u_ram_low.write_data
    stream_fifo: DIFFERS at step 1: staged_data
    the staging proof failed on its fault, as it must

The third and fourth lines are the fault case (a back-to-back word left
unstaged). The equivalence legs, from build/flow/proof/VARIANT/equivalence.txt
and the attempts kept beside it:

===========  ======================  ==================================  ======================
Leg          dptx, in the run        dptx, rerun on the same build       dptx_south, in the run
===========  ======================  ==================================  ======================
rtl_forward  EQUIVALENT, 32 s        EQUIVALENT, 30 s                    EQUIVALENT, 29 s
rtl_reverse  EQUIVALENT, 32 s        EQUIVALENT, 30 s                    EQUIVALENT, 42 s
final        killed at 1,196 s, then EQUIVALENT, 34 s                    no relation at 1,748 s,
             no relation at 1,422 s                                      then EQUIVALENT, 947 s
gate_fault   NOT-EQUIVALENT, 36 s    NOT-EQUIVALENT, 28 s                NOT-EQUIVALENT, 36 s
verdict      FAIL                    PASS, 145 s for the target          PASS
===========  ======================  ==================================  ======================

Each pass is a certificate that eqcheck's Lean checker accepted, with the
claim::

    the Lean checker accepted the certificate of mode replace, with registers
    free (not paired one to one), assuming inputs held at constants:
    scan_en=0; the golden powers up in whatever state serves; control_rule:
    off (glitches on clocks and resets are not looked for); boxes, compared at
    their pins alone: 18

and, for the final legs, the instances dropped: 40,619 in ``dptx`` and
40,725 in ``dptx_south``, the number of their decap and filler cells
(24,528 decap and 16,091 filler cells in ``dptx``). Each leg compared 122
outputs (138 in the RTL legs, which keep the scan outputs) and the 1,294
pins of the nine record boxes. The gate fault, a stream FIFO's write gate
shut on one disp_clk edge in eight, ended in each block::

    gate_fault   PASS  NOT-EQUIVALENT (exit 1): u_stream_fifo2.u_ram_low.u_macro.u_record.write_address[5]
                 differs in frame 78 of the trace, after 39 ls_clk edges, 39 disp_clk edges, 39 reg_clk edges

so the missed write shows at the record of stream 2's low macro, 39 edges
of each clock after power-up in the trace.

Fault cases
===========

Each of the 17 fault cases failed its named run in both blocks'
sign-off. The first error that sign-off reports for each new one, in
``dptx``'s run:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Fault
     - Run
     - First error
   * - flush_rtl_word_twice
     - disp_reset
     - PHY cycle 824: source 0 carries group 208, expected group 210
   * - flush_rtl_word_corrupted
     - disp_reset
     - PHY cycle 822: source 2 carries 00000000, expected deb5e57f (group
       234)
   * - flush_rtl_words_swapped
     - lanes
     - PHY cycle 1070: source 0 carries group 512, expected group 175 or,
       after the restart of cycle 1028, group 700
   * - disp_flush_request_one_cycle_late
     - disp_reset
     - PHY cycle 3811: source 0 carries an old group 19 cycles after the
       disp_rst_n of cycle 3792, beyond the bound of cycle 3810
   * - ls_flush_phy_clear_one_cycle_late
     - ls_reset
     - PHY cycle 2980: source 4 carries an old group 5 cycles after the
       ls_rst_n of cycle 2975, beyond the bound of cycle 2979
   * - packet_fifo_one_word_shallower
     - packets
     - source 4 ready fell after cycle 287 with 69 words taken and 9 read
       out, 60 held, expected 61 to 64
   * - read_pointer_seen_one_edge_late
     - fifo
     - source 0 ready fell after cycle 823 with 148 words taken and 24 read
       out, 124 held, expected 125 to 128

The ten fault cases of release 1.6 gave the first errors of run
signoff-1.6. ``dptx_south``'s run gave the same first errors.

Flushes and the spread
======================

Summed over the twelve runs of ``dptx``'s bench (build/signoff/dptx/bench/),
the bench's summary lines give:

================  ======  ====================  ===============  =====
Flush             Events  Old groups carried    Latest (cycles)  Bound
================  ======  ====================  ===============  =====
disp_rst_n fall   108     4,043                 18               18
ls_rst_n fall     106     224                   4                4
restart           89      17                    1                1
================  ======  ====================  ===============  =====

``disp_reset`` reached 18 (101 falls, 3,966 old groups), against 16 in run
signoff-1.6, where the bound was 26. The spread, as the lowest and highest
words taken less read out at a fall of ``ready``, in the ``fifo`` run and
over all runs:

==========  =========  =============  ===========  ==================
FIFO        Band       ``fifo`` run   All runs     Most not judged
==========  =========  =============  ===========  ==================
stream 0    125--128   125 to 128     125 to 128   71 (ls_reset)
stream 1    125--128   125 to 128     125 to 128   70 (ls_reset)
stream 2    125--128   125 to 128     125 to 128   71 (ls_reset)
stream 3    125--128   125 to 128     125 to 128   68 (ls_reset)
packets     61--64     61 to 64       61 to 64     134 (ls_reset)
==========  =========  =============  ===========  ==================

Only the ``fifo`` run reaches the low end on the streams; the others read
too sparsely. A fall that the bench's model of the reader cannot settle,
mostly near a flush, is counted as not judged (integration notes, section
9.1, item 28).

Runs release-1.7 and release-1.7-south
======================================

The first two release runs, started side by side beside the proof, were
killed by the kernel when memory ran out (exit 137 each, after about
30 min) and judged nothing. Both were then made on run signoff-1.7's
build one at a time, each against the runs/signoff.csv that the run
wrote::

    signoff run signoff/dptx.toml --release --out build/signoff/release
    signoff run signoff/dptx_south.toml --release --out build/signoff/release_south

Run release-1.7 (``dptx``) took 16 min 13 s, beside the proof's rerun and
run eco-south-1.7-signoff, and run release-1.7-south (``dptx_south``) 14
min 28 s; each exited 0 and passed every release bar::

    PASS  rebuilt      13 of 13 items passed
    PASS  faults       17 of 17 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS dptx: 31 passed; not applicable: frozen, antenna, levels

    PASS  rebuilt      13 of 13 items passed
    PASS  faults       17 of 17 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS dptx_south: 31 passed; not applicable: frozen, antenna, levels

Neither run changed runs/signoff.csv.

Run signoff-1.7-first
=====================

``make signoff NUM_CORES=8`` of commit 8b4a2a2 ran the same layouts to
SIGNOFF PASS for both blocks (30 passed each, faults 17 of 17, final DEFs
with release 1.5's MD5s), and the staging proof and both blocks' RTL legs
passed. Its proof gave each equivalence attempt a budget of 7 min, and
``dptx``'s final leg found no relation in three attempts (374 s, 359 s
and 358 s, exit 2 each)::

    INCONCLUSIVE not_checked no answer within the budget: the search for a
    relation used up its share at 373 s; no relation between the registers
    was found

The run was stopped during the fourth attempt. The job of those attempts,
with the budget set back to 30 min and nothing else changed, passed in
55 s. Commit 4685940 sets the budget to 30 min and allows one more
attempt; it changes nothing else.

Proof trials
============

The final leg was tried on the release 1.6 layouts (build of run
signoff-1.6) before the release, each at four threads unless given:

=====================  ========  ======================  =========================
Block, hints           Budget    Result                  Time
=====================  ========  ======================  =========================
dptx, none usable      30 min    EQUIVALENT, 3 runs      42 s, 60 s, 42 s
dptx_south, none       30 min    EQUIVALENT, 4 runs      90 s, 73 s, 81 s, 445 s
                                                         (the last with the
                                                         release's stages, which
                                                         it could not read)
dptx_south, none       30 min    no relation (exit 2)    29 min 5 s
dptx_south, none       30 min    EQUIVALENT at 8         117 s
                                 threads
dptx_south, none       30 min    no answer at 1 thread   stopped after 20 min
dptx, RTL's stages     30 min    no answer               stopped after 9 min
dptx, dptx_south       10 min    no relation (exit 2)    8 min 21 s, 8 min 19 s
=====================  ========  ======================  =========================

The budget steers the search: with 7 and 10 min budgets it found no
relation in any of five attempts, and with 30 min in one of eight runs.
The leg therefore keeps 30 min and runs once more on exit 2 (Tools,
section Macro access proof). Run signoff-1.7 found the leg less reliable
than these trials: with 30 min it found no relation in two of its three
complete attempts (integration notes, section 9.1, item 26).
