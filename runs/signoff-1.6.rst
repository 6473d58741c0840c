.. ======================================================================
.. signoff-1.6.rst
.. Clean make signoff and --release runs of release 1.6
.. ======================================================================

===========
signoff-1.6
===========

Release 1.6 closes the two holes of the testbench that release 1.5 listed
(integration notes, section 9.1, item 8): the words inside a flush window
went unchecked, and stream 1's FIFO depth was not checked. It adds section
3.4 to the specification, the bench's word order and FIFO depth checks and
six fault cases for them (design review, section 6). The RTL, the
constraints, the flow and its settings, the pin lists and the hand-off
views are those of release 1.5, commit 99fec04. This record holds three
runs on commit 201dff9: signoff-1.6, release-1.6 and release-1.6-south.

Run signoff-1.6
===============

``make signoff NUM_CORES=8`` of commit 201dff9, in a fresh clone with a
copy of the locked limits beside it and with build/ empty, took 37 min
41 s with no other run on the machine and exited 0. Each block's sign-off
ended::

    SIGNOFF PASS dptx: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS dptx_south: 30 passed; not applicable: frozen, antenna, levels, record

The lock check compared the project's copy of the locked limits with the
locked files (``dptx``: 2 of 2 items, ``dptx_south``: 1 of 1). Both final
DEFs have the MD5s of run signoff-1.5, so the layouts are unchanged::

    a7137fbfdd84b478a1369bb0618140d1  build/flow/results/asap7/dptx/base/6_final.def
    deedc59230775b0ce1a436c69f7377d9  build/flow/results/asap7/dptx/south/6_final.def

build/handoff/gds_checksums.txt and build/handoff_south/gds_checksums.txt
give the MD5s of release 1.5: d9f01c41... (dptx.gds) and 7c4ab61b...
(merged) for ``dptx``, 30ad27ac... and 6477c61c... for ``dptx_south``.
The rows of runs/signoff.csv that the two ``--record`` runs wrote equal
the committed ones (the clone's work tree was clean after the run), so the
workload power, which sign-off takes from the bench's workload run, did
not move: 58.69 mW for ``dptx`` and 58.853 mW for ``dptx_south`` in
this run. The function checks of both blocks::

    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed     (741 of 741 lines, 280 of 280 branches)
    PASS  mutants      2 of 2 items passed     (29 of 30, 20 of 20)
    PASS  faults       10 of 10 items passed

gatesim ran every bench run, the new checks included, on the synthesized
netlist and on each block's final netlist from three random starts and
from all ones. Every project check of ``make signoff`` passed on each
layout, each with its fault case, as in run signoff-1.5.

Fault cases
-----------

Each new fault case failed its named run in both blocks' sign-off. The
first error that sign-off reports for each, in ``dptx``'s run:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Fault
     - Run
     - First error
   * - flush_window_word_twice
     - disp_reset
     - PHY cycle 808: source 4 carries group 311, expected group 312
   * - flush_window_word_corrupted
     - disp_reset
     - PHY cycle 809: source 1 carries 9b7018a7, expected 9b7018a6 (group
       182)
   * - flush_window_words_swapped
     - disp_reset
     - PHY cycle 809: source 1 carries group 183, expected group 182
   * - flush_bound_one_cycle_short
     - ls_reset
     - PHY cycle 2979: source 1 carries an old group 4 cycles after the
       ls_rst_n of cycle 2975, beyond the bound of cycle 2978
   * - ready_falls_one_cycle_late
     - registers
     - source 0 ready 6.05 ns after the edge that applied a lane-count
       commit
   * - stream1_fifo_one_word_shallower
     - fifo
     - stream 1 took 131 words with no grants, expected 132

``dptx_south``'s run gave the same first errors. The fault
macro_write_gate_drops_one_write of release 1.5 was caught as before, by
run workload, now with 118 errors where release 1.5 gave 53, since the
order check adds its own.

Words across the flushes
------------------------

Each bench run prints, for each kind of flush, its events, the old groups
carried after an event, the latest of them in PHY cycles after its event,
and the sources whose first new word was judged. The table gives them from
``dptx``'s bench logs (build/signoff/dptx/bench/), as events / old groups
carried after the event / latest cycle / first new words; ``dptx_south``'s
logs print the same lines. A dash is a run with no flush of that kind or
no old group carried after its event.

=================  ======================  ======================  ======================
Run                disp_rst_n              ls_rst_n                lane-count restart
=================  ======================  ======================  ======================
workload           \-                      \-                      \-
lanes              \-                      \-                      3 / 0 / - / 15
ls_reset           \-                      91 / 192 / 4 / 110      63 / 16 / 1 / 160
disp_reset         2 / 33 / 15 / 10        \-                      1 / 0 / - / 5
reg_reset          \-                      2 / 3 / 3 / 0           3 / 0 / - / 10
commits            \-                      \-                      2 / 0 / - / 10
fifo               \-                      \-                      \-
packets            \-                      \-                      \-
registers          \-                      3 / 0 / - / 0           2 / 0 / - / 0
mixed, seed 1      1 / 20 / 15 / 5         2 / 8 / 4 / 5           2 / 1 / 1 / 10
mixed, seed 2      4 / 29 / 15 / 20        3 / 11 / 4 / 15         1 / 0 / - / 5
mixed, seed 3      2 / 28 / 16 / 10        5 / 10 / 3 / 5          10 / 0 / - / 50
=================  ======================  ======================  ======================

The latest old group started 16 cycles after a disp_rst_n fall, within
the specification's 26; 4 cycles after an ls_rst_n fall and 1 cycle after
a restart's applying edge, equal to its bounds of 4 and 1 (specification,
section 3.4). In the ``fifo`` run every stream port's ready fell at 132
words taken and the packet port's at 68, stream 1's included, as the
run's checks require.

Runs release-1.6 and release-1.6-south
======================================

Both release runs were made on run signoff-1.6's build, side by side,
each against the runs/signoff.csv that run signoff-1.6 wrote::

    signoff run signoff/dptx.toml --release --out build/signoff/release
    signoff run signoff/dptx_south.toml --release --out build/signoff/release_south

Run release-1.6 (``dptx``) took 21 min 31 s and run release-1.6-south
(``dptx_south``) 21 min 54 s; each exited 0 and passed every release
bar::

    PASS  rebuilt      13 of 13 items passed
    PASS  faults       10 of 10 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS dptx: 31 passed; not applicable: frozen, antenna, levels

    PASS  rebuilt      13 of 13 items passed
    PASS  faults       10 of 10 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS dptx_south: 31 passed; not applicable: frozen, antenna, levels

Neither run changed runs/signoff.csv.
