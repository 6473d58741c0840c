.. ======================================================================
.. r12-trials.rst
.. Trials for release 1.2: pins, ties, pads and setup margin
.. ======================================================================

==========
r12-trials
==========

Release 1.2 recovers the cells that census-1.1 found without a need, with
the pins placed from the released list. These trials took each change
through the flow, from the same synthesized netlist of the new RTL, before
the release run. Each ran ``make place cts grt route eco final`` under a
variant of its own. A whole flow took 3.5 to 5.5 minutes.

Pins and RTL
============

Run r12a was the first with the pins placed from the list and the five
constant flip-flops removed from the RTL. Its placement differs from
release 1.1 (different netlist and 690 fewer ties), and the pin check
passed on its placed and final DEFs: 786 pins, 802 shapes, as released.
Its first placement stopped on the constraint check in shift mode with 76
unconstrained endpoints, all in lane 0's gearbox. Removing the enable
register had left lane 0's gear gate with its enable tied high, and
OpenROAD's timer, which the constraint check uses, passes no clock through
a gate whose enable and test enable are both constant. The gate was removed from the RTL, and lane 0's gearbox
joined the free-running ls_clk branch (design review, RC-1). The bench
passed on the final RTL (17 of 17 items), and the netlist of run r12d was
proved equivalent to it.

Ties
====

The scan swap now removes the 123 tie cells that it leaves without load,
and none came back in any trial. The write-mask ties took three attempts.

======================================================  ============================  ==========
Attempt                                                 Result                        Ties left
======================================================  ============================  ==========
one tie a macro, joined after the floorplan (r12a)      split again by the first      576
                                                        repair after placement
groups of 32, 16, 8 and 4 pins on r12a's placed design  split again, one cell a pin    576
one tie a macro, joined on the routed block (exp11)     routed clean, kept            9
======================================================  ============================  ==========

The repairs before routing give every tied macro pin a cell of its own
whatever the grouping, so the join is made in the ECO stage, after the
last repair. On the routed block of release 1.1 (run exp11, the ECO stage
run again on its pre-ECO database) the nine joined nets routed with no
violation after the router's passes.

Hold pads
=========

The ECO stage now takes out the hold pads whose path keeps the repair's
5 ps margin plus a 5 ps guard without their own delay, in both modes and
at both corners, before the hold repair. On release 1.1's routed block
(run exp11) it behaved as below.

======================================  ================  ===============
ECO on release 1.1's routed block       release 1.1       exp11
======================================  ================  ===============
hold pads before the ECO                3,084             3,084
taken out (rounds 1 to 4)               0                 365, 21, 4, 1
inserted by the hold repair             998               999
hold after the ECO, func / shift, FF    +5.1 / +4.9 ps    +5.1 / +4.9 ps
setup after the ECO, func, SS           +31.8 ps          +31.7 ps
======================================  ================  ===============

The repair put back one pad more than before, so 390 pads came out for
good. census-1.1 had found 201 pads above the floor for certain. The test
here is per pad and takes out more, since a pad in a chain that its path
needs only in part can go too.

Setup margin
============

Record setup-path showed that the repairs, aiming at 0 ps of setup slack,
had traded LVT gates of release 1.1's worst path for RVT. The flow now
keeps 20 ps in hand. The table below gives the trials (flow figures after
the ECO stage, in ps, and the cell report's placed cells without fill).

=======  ========  ==========  ==============  ===========  ======  =======  =======
Run      Margin    Ties        Setup SS func   Hold FF      Placed  Hold     Repair
                   joined at                   func/shift           buffers  buffers
=======  ========  ==========  ==============  ===========  ======  =======  =======
r12a     0         floorplan   +23.0           +3.5 / +3.5  35,930  3,745    1,532
r12b     40        ECO         +80.1           +5.1 / +5.0  35,856  3,858    1,628
r12c     20        ECO         +41.5           +5.1 / +4.2  35,378  3,765    1,541
r12d     20        ECO         +70.3           +5.0 / +4.7  35,488  3,710    1,647
=======  ========  ==========  ==============  ===========  ======  =======  =======

Runs r12b and r12c still joined the ties after the floorplan as well,
which only changed their global placement. Run r12d has the final
configuration, and the release run rebuilds it from a clean checkout.
Sign-off's slack, electrical and clock checks on r12a gave +40.2 ps of
setup and +2.4 ps of hold, and passed. The flow's figure of r12a was 17
ps under sign-off's, so the flow's own slack is only a rough guide.

Not done
========

Repair buffers that no violation needs were not searched for one by one.
The 20 ps margin adds repair buffers and sized cells that the area count
of the release carries.
