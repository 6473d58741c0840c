.. ======================================================================
.. release-1.2.rst
.. Release run of release 1.2
.. ======================================================================

===========
release-1.2
===========

``signoff run signoff/dptx.toml --release --out build/signoff/release``
ran in the clone of run signoff-1.2 (commit f7cfa48) on the layout that
its ``make signoff`` had built, and took 13 min 53 s. Every check passed::

    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS dptx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check found every figure within its bar of runs/signoff.csv,
which the ``make signoff`` of run signoff-1.2 had written, and the slacks
equal those of that run (setup +78.0 ps at SS, hold +3.7 ps in shift mode
at FF). Release 1.2 is commit f7cfa48 and is signed off.
