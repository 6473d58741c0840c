.. ======================================================================
.. signoff-1.8.rst
.. Clean make signoff and --release runs of release 1.8
.. ======================================================================

===========
signoff-1.8
===========

Release 1.8 moves the macro access proof's netlist leg from the final
netlists to the flow's synthesized netlist, guided by its synthesis
stages, and adds two RTL defects across a flush to sign-off's fault cases
(design review, sections 7.1 and 7.3). The RTL, the constraints, the flow
and its settings, the pin lists and the hand-off views are those of
release 1.5, and the bench is that of release 1.7. This record holds the
runs on commit 7a3951c (signoff-1.8, release-1.8, release-1.8-south and
the proof repetitions) and two earlier attempts on commit 5a0dafb.

Run signoff-1.8
===============

``make signoff NUM_CORES=8`` of commit 7a3951c, in a fresh clone with a
copy of the locked limits beside it, build/ empty and no other run on the
machine, ran for 43 min 1 s and exited 0::

    SIGNOFF PASS dptx: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS dptx_south: 30 passed; not applicable: frozen, antenna, levels, record
    macro access proof, equivalence legs: PASS    (each block)

Every project check of both blocks passed, each with its fault case. The
lock check compared the project's copy of the locked limits and the bench
(``dptx``: 3 of 3 items, ``dptx_south``: 2 of 2). Both final DEFs and the
four GDS files have the MD5s of run signoff-1.5::

    a7137fbfdd84b478a1369bb0618140d1  build/flow/results/asap7/dptx/base/6_final.def
    deedc59230775b0ce1a436c69f7377d9  build/flow/results/asap7/dptx/south/6_final.def
    d9f01c41... dptx.gds, 7c4ab61b... merged (dptx)
    30ad27ac... dptx_south.gds, 6477c61c... merged (dptx_south)

The clone's work tree was clean after the run, so the rows of
runs/signoff.csv that the two ``--record`` runs wrote equal the committed
ones. Sign-off's function checks, with the same figures for both blocks::

    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed     (741 of 741 lines, 280 of 280 branches)
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed     (29 of 30, 20 of 20)
    PASS  faults       19 of 19 items passed
    PASS  equiv        6 of 6 items passed

The bench's flush figures equal run signoff-1.7's (``disp_reset``: 101
disp_rst_n falls, 3,966 old groups, the last 18 cycles after its fall).

Where the time goes
-------------------

The log times of the run give the split below. The two sign-off runs
take turns, since each writes its block's rows of runs/signoff.csv, so
``dptx``'s waited for ``dptx_south``'s.

========================================================  ============
Step                                                      Wall time
========================================================  ============
synthesis, then both layouts from placement to GDS        2 min 4 s
views and hand-off folders, both blocks                   2 min 21 s
sign-off of ``dptx_south`` (faults 406 s, the longest)    12 min 35 s
sign-off of ``dptx`` (faults 564 s, the longest)          16 min 33 s
project checks of ``dptx`` after its sign-off             9 min 28 s
total                                                     43 min 1 s
========================================================  ============

The project checks of ``dptx_south`` (11 min 15 s) ran while ``dptx``'s
sign-off did. ``make macro-proof`` took 2 min 5 s of them in ``dptx`` and
2 min 22 s in ``dptx_south``, from the folder's creation to the summary. In run signoff-1.7 the proof's unguided final legs took
up to 29 min an attempt. Memory peaked at 37.5 GB in use of 47 GB and
free disk fell to 49 GB, during the sign-off runs' fault cases.

Macro access proof
==================

The staging proof gave, for each block::

    stream_fifo: PROVED, 37 signals compared at every step (23 registers), outputs and macro pins equal
    packet_fifo: PROVED, 32 signals compared at every step (23 registers), outputs and macro pins equal
    stream_fifo: DIFFERS at step 1: u_ram_low.write_data
    stream_fifo: DIFFERS at step 1: staged_data
    the staging proof failed on its fault, as it must

and the equivalence legs, from build/flow/proof/base/equivalence.txt::

    rtl_forward  PASS  EQUIVALENT (exit 0) in 30 s, 138 outputs, 1294 box pins compared
    rtl_reverse  PASS  EQUIVALENT (exit 0) in 28 s, 138 outputs, 1294 box pins compared
    synth        PASS  EQUIVALENT (exit 0) in 19 s, 138 outputs, 1294 box pins compared
                 netlist: build/flow/synth/dptx.v sha256 d4f52d7ff198461ae2f223aa91173749bb8edcdb79c8df96aaec6c0d2a86c093
    gate_fault   PASS  NOT-EQUIVALENT (exit 1) in 26 s: u_stream_fifo1.u_ram_low.u_macro.u_record.write_address[6]
                 differs in frame 78 of the trace, after 39 ls_clk edges, 39 disp_clk edges, 39 reg_clk edges

``dptx_south``'s legs took 30, 31, 20 and 40 s with the same verdicts and
the same first difference. Each pass carries the claim of release 1.7
(mode replace, free registers, ``scan_en`` held at 0, control_rule off,
18 boxes compared at their pins). Sign-off's report of each block lists
``build/flow/synth/dptx.v`` among its inputs with the same SHA-256, and
its equiv gave::

    PASS ports      the same port bits as the synthesised netlist
    PASS outputs    122 of 122 outputs proved equal to the synthesised netlist
    PASS registers  6094 of 6094 registers' next states proved equal to the synthesised netlist
    PASS clocks     6079 of 6079 registers' clocks and edges proved equal to the synthesised netlist
    PASS resets     6079 of 6079 registers' resets and sets proved equal to the synthesised netlist
    PASS macros     1312 of 1312 macro inputs proved equal to the synthesised netlist
    note: compared only with scan_en = 0

so the chain of design review, section 7.1, holds for both final netlists
in this run. The names of the flip-flops and clock gates were compared
with the command below on this build: all 6,079 flip-flops and 150 clock
gates of the synthesized netlist are in both final netlists, which add 56
spare flip-flops and 76 cloned clock gates (``dptx``) and 50 and 82
(``dptx_south``), and nothing else::

    grep -oE "^\s*(DFF|SDF|ICG)[A-Za-z0-9_]+ +[^ (]+" build/flow/synth/dptx.v | awk '{print $2}'
    awk '/^COMPONENTS/,/^END COMPONENTS/' 6_final.def | awk '$3 ~ /^(DFF|SDF|ICG)/ {print $2}'
    (backslashes removed, both sorted, then comm -23 and comm -13)

Proof repetitions
=================

After the release runs, ``make macro-proof NUM_CORES=8 PROOF_THREADS=4``
ran five times for each block, one run after another, on run
signoff-1.8's build (commit 7a3951c). The two blocks' runs went side by
side, four threads each, with 47 GB of memory free at the start. No leg
is retried. Each leg's exit code and time, and the target's time:

===========  ===  ===========  ===========  ===========  ===========  ======
Block        Run  rtl_forward  rtl_reverse  synth        gate_fault   Target
===========  ===  ===========  ===========  ===========  ===========  ======
dptx         1    0 (30 s)     0 (31 s)     0 (22 s)     1 (28 s)     134 s
dptx         2    0 (31 s)     0 (32 s)     0 (20 s)     1 (26 s)     134 s
dptx         3    0 (31 s)     0 (31 s)     0 (20 s)     1 (26 s)     129 s
dptx         4    0 (31 s)     0 (29 s)     0 (19 s)     1 (27 s)     127 s
dptx         5    0 (31 s)     0 (30 s)     0 (19 s)     1 (25 s)     128 s
dptx_south   1    0 (30 s)     0 (32 s)     0 (21 s)     1 (30 s)     136 s
dptx_south   2    0 (30 s)     0 (31 s)     0 (21 s)     1 (27 s)     133 s
dptx_south   3    0 (31 s)     0 (30 s)     0 (20 s)     1 (25 s)     127 s
dptx_south   4    0 (30 s)     0 (29 s)     0 (19 s)     1 (26 s)     126 s
dptx_south   5    0 (31 s)     0 (30 s)     0 (18 s)     1 (25 s)     126 s
===========  ===  ===========  ===========  ===========  ===========  ======

All ten runs passed, and every leg gave the same verdict and the same
line in each (times aside)::

    synth        PASS  EQUIVALENT (exit 0), 138 outputs, 1294 box pins compared
                 netlist: build/flow/synth/dptx.v sha256 d4f52d7ff198461ae2f223aa91173749bb8edcdb79c8df96aaec6c0d2a86c093
    gate_fault   PASS  NOT-EQUIVALENT (exit 1): u_stream_fifo1.u_ram_low.u_macro.u_record.write_address[6]
                 differs in frame 78 of the trace, after 39 ls_clk edges, 39 disp_clk edges, 39 reg_clk edges

The staging proof gave its four lines above in all ten, its fault
included. No leg's log reported unread stages. The gate fault now
shows at stream 1's record, where release 1.7's RTL leg showed it at
stream 2's (record signoff-1.7): the candidate is the flow's netlist of
the faulty RTL, and both are records of a gated stream FIFO.

The ten runs made before commit 25183b8, on a clone of commit 8ca21ce
with the tools files of commit 0fa842e, had the same verdicts but
searched unguided (run signoff-1.8-second below), so they are not
evidence of repeatability.

Fault cases
===========

Each of the 19 fault cases failed its named run in both blocks'
sign-off. The two new ones, with the first error that sign-off reports,
the same in both blocks:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Fault
     - Run
     - First error
   * - flush_rtl_bit_inverted
     - disp_reset
     - PHY cycle 822: source 2 carries deb5e57e, expected deb5e57f (source
       2 group 234)
   * - flush_rtl_groups_transposed
     - disp_reset
     - PHY cycle 3643: source 0 carries group 3930, expected group 3929

The first carries one bit changed in the old group that
``flush_rtl_word_corrupted`` zeroes (deb5e57f against 00000000). In the
second the next slot carries group 3929, so the two groups traded places.
The other 17 cases gave the first errors of run signoff-1.7.

Runs release-1.8 and release-1.8-south
======================================

After run signoff-1.8, on its build and with nothing else running, the
two release runs went one after the other::

    signoff run signoff/dptx.toml --release --out build/signoff/release
    signoff run signoff/dptx_south.toml --release --out build/signoff/release_south

Run release-1.8 (``dptx``) took 14 min 28 s and run release-1.8-south
(``dptx_south``) 15 min 39 s; each exited 0 and passed every release
bar::

    PASS  rebuilt      13 of 13 items passed
    PASS  faults       19 of 19 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS dptx: 31 passed; not applicable: frozen, antenna, levels

    PASS  rebuilt      13 of 13 items passed
    PASS  faults       19 of 19 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS dptx_south: 31 passed; not applicable: frozen, antenna, levels

Neither run changed runs/signoff.csv. Each of the stopped attempts below
was ended by the process group id of its own launcher script, which
held only the processes of that run.

Run signoff-1.8-first
=====================

``make signoff NUM_CORES=8`` of commit 5a0dafb, started with 37 GB of
free disk, was stopped 31 min in. ``dptx``'s sign-off ended::

    FAIL  faults       15 of 19 items passed
    SIGNOFF FAIL dptx (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

because four of the fault cases' bench compiles failed on a full disk
(``fatal error: error writing to /tmp/ccFEU9JV.s: No space left on
device``, and a precompiled header that could not be written). The
faults were flush_bound_one_cycle_short, flush_window_word_corrupted,
flush_window_word_twice and flush_rtl_groups_transposed. Older local
builds were removed, which left 86 GB free.

Run signoff-1.8-second
======================

The same target of commit 5a0dafb, started again in a fresh clone, gave
SIGNOFF PASS for both blocks (30 passed each, faults 19 of 19). It was
stopped 37 min in, during ``dptx_south``'s proof, whose synth leg was
still searching after 14 min on the netlist with SHA-256 d4f52d7f..., on
which ten runs of ``make macro-proof`` had passed that leg in 25 to 63 s.
The equivalence checker's log of that leg said that it had read none of
the synthesis stages, since they instantiate macro cells that the job
defined only through the access model's netlist, and so did the logs of
the synth and gate fault legs of those ten runs: every one of them had
searched unguided (Tools, section Macro access proof, gives the message).
Commit 25183b8 adds the access model's gates and boxes to each stage
file, which the checker then reads, and makes the summary fail a leg
whose stages were left out. Run on the logs of the last of those runs
for ``dptx``, the new summary passed the two RTL legs and failed the
synth and gate fault legs, as it must.
