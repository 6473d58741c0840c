.. ======================================================================
.. release-1.0-final.rst
.. Release run of release 1.0 under the corrected die-area limit
.. ======================================================================

=================
release-1.0-final
=================

``signoff run signoff/dptx.toml --release --out build/signoff/release``
ran in the clone of run signoff-1.0-final (commit 53c8ec9) on the layout
that its ``make signoff`` had built, and took 36 min 33 s beside other
runs. A release run takes no open item, and signoff/pending no longer
exists. Every check passed::

    PASS  slack        36 of 36 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS dptx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check found every figure equal to runs/signoff.csv, which the
``make signoff`` of run signoff-1.0-final had written, and the slacks
equal those of that run (setup +70.5 ps at SS, hold +3.7 ps in shift mode
at FF). Release 1.0 is commit 53c8ec9 and is signed off. The release run
of run release-1.0 on commit 1f5c049 failed on the locked die-area goal
alone; its record stays as it was.
