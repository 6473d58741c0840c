.. ======================================================================
.. ci-flow-base.rst
.. First flow run on the full RTL
.. ======================================================================

============
ci-flow-base
============

The first run of the flow on the full RTL, from synthesis through global
placement, with the stage checks, the early sign-off run, the crossings
check and equivalence. It was made at commit 72fd960 with
``make clean-flow; make -k ci-flow`` (3 min 41 s on 8 threads).

Synthesis at SS with LVT and RVT gave 25,551 cells, 6,084 of them
registers, and 3,852 um2 of cells besides the 2,481 um2 of macros. Its
own estimate missed 1 GHz by 22 ps on the allocator's 32-bit frame
counter. 18 regional gates were kept and 123 ICGx8DC gates inferred.
Placed timing at SS with ideal clocks and the 5% and 10% derates was
WNS +69.7 ps, TNS 0, with the worst path ending in the allocator's
lookahead register. The early sign-off run, the crossings check (7 of 7)
and equivalence passed.

The floorplan check failed on utilization::

    FAIL utilization: 39.60% at the start of placement (target 48% +-1)
    PASS aspect: core 108.378 x 162.540 um, height over width 1.500 (target 1.50)

Two columns holding all nine macros need 4 x 33.6 + 28.0 = 162.4 um of
core height, while the synthesized area at 48% and an aspect of 1.5 gives
a core of about 98.6 x 147.8 um. The flow had sized the core to the
columns instead. The plan's estimate of 7,000 um2 of cells had hidden the
conflict. The fix keeps the target: each stream's two macros now sit
side by side across the shared channel, four rows from stream 0 in the
north, and the packet macro moves to the south end just east of the
columns. The band then needs 4 x 33.6 um of height.

The cell count is about half of the plan's estimate of 50,000 placed
instances. The crossbar needs far fewer candidates than the plan assumed
(design review, DR-17), and the sizing parameter cannot move the count,
since four slots per advance is the only value at which every lane count
carries whole slots.
