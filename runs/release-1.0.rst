.. ======================================================================
.. release-1.0.rst
.. Release run of release 1.0
.. ======================================================================

===========
release-1.0
===========

``signoff run signoff/dptx.toml --release`` ran in the clone of run
signoff-1.0 (commit 1f5c049) on the layout that its ``make signoff`` had
built, and took about 31 min. A release run takes no open item, so the
pending row of the die-area goal counts as a failure there::

    PASS  slack        36 of 36 items passed
    PASS  record       18 of 18 items passed
    FAIL  goals        2 of 3 items passed
          fail die_area_um2/max: 15734 (at most 15734) [open: 15,734.007 um2 against
          the locked maximum of 15,734 um2 ...]
    SIGNOFF FAIL dptx (not signed off): 28 passed; failed: goals

Every other check passed, and the record check found every figure equal to
runs/signoff.csv, which that ``make signoff`` had written. Release 1.0 is
therefore not signed off. It stands on commit 1f5c049 with the one listed
item, a locked limit that misstates the frozen outline (103.140 x 152.550
um, 15,734.007 um2, against at most 15,734 um2). The outline was not
trimmed to pass the limit.
