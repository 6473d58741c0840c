.. ======================================================================
.. signoff-1.1-rc1.rst
.. First candidate of release 1.1, withdrawn for moved pins
.. ======================================================================

===============
signoff-1.1-rc1
===============

One ``make signoff`` ran in a fresh clone of commit ad20010, which held the
new grid (record ir-grid) and a scan swap that also removed the 123 tie
cells left without a load, and took 55 min 3 s beside other runs. Sign-off
passed, with every project check::

    PASS  slack        36 of 36 items passed
    PASS  ir           drop/VDD 1.9126 % (at most 3), drop/VSS 1.6426 %
    PASS  power        90.25 mW on the run test=workload, mode func, corner TT
    SIGNOFF PASS dptx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst setup slack was +29.5 ps (func, SS), on a path from the
synchronized write pointer of u_stream_fifo0 through the Gray decode and
the word count to words_held[7], launched on the free-running north-west
branch 38 ps later than the capture on u_gate_stream0. The cell report
counted 36,541 placed cells without fill, 581 ties and 4,399 hold buffers.

The candidate was withdrawn. A comparison of the PINS sections of its
final DEF with that of release 1.0 (run signoff-1.0-final) found 589 of
the 786 pins moved, among them the register port group, which the pin
placer places freely inside the west edge after global placement. Removing
the tie cells had changed the global placement, and release 1.1 must keep
the released pins. The same grid without that change (variants g4 and g6
of record ir-grid) left every pin where release 1.0 has it. The tie cells
therefore stay, and the scan swap was put back as released. Its
``--release`` run was stopped before the end.
