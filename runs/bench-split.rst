.. ======================================================================
.. bench-split.rst
.. Testbench split into one process per test, for the compile time
.. ======================================================================

===========
bench-split
===========

CI of commit 6471f53 took 23 min 12 s, over its 20-minute aim. The
coverage build was the longest step: the simulator compiled the testbench
into one C++ file of 35.5 MB (32.4 MB before the ls_reset sweep of release
1.1), because every test task was inlined into the one process that chose
the test, and that file alone compiled from 21:47:51 to 22:10:21.

Each test now runs in a process of its own, which waits for power-up and
runs its test when the run's ``+test`` names it. The largest C++ file fell
to 8.8 MB. ``signoff run signoff/dptx.toml --only
lock,design,bench,coverage,mutants -j 10`` on a clean clone with this
testbench took 250 s against 1,387 s for the same groups in that CI run::

    PASS  bench        17 of 17 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 201 s
    PASS  mutants      2 of 2 items passed, 248 s

Coverage stayed at 738 of 738 lines and 278 of 278 branches, and the
mutants at 29 of 30 and 20 of 20. The log of every bench run equals that of
run signoff-1.1 except for the file paths and the simulator's run times,
so the tests saw the same events at the same times. The layout is not
affected. Release 1.1 (commit 02b7b06) was signed off with the testbench
before this change.
