.. ======================================================================
.. power-1.4.rst
.. Macro clock gating and the power of release 1.4
.. ======================================================================

=========
power-1.4
=========

Record power-1.3 put 34.08 mW of release 1.3's 89.97 mW at TT on the
macros' clock pins, whose Liberty views charge 1.345 pJ on every
transition whatever ``wen_in`` and ``ren_in`` are. Only 1,293.6 of the
12,669 macro clock edges per microsecond of the sign-off workload carried
an access. Release 1.4 gates each macro clock on its accesses
(specification, section 5.6) and stages a FIFO write word only when it is
accepted. The target of the release was a workload power of at most
70.0 mW at TT. This record gives the runs that measured it and the
breakdown of the release layout.

1. Runs
=======

The target was met at the first attempt, so no second or third attempt
was made. The runs are listed below.

=============  ===================================================  ==========  ==========
Run            Layout                                               power_mw    Setup, SS
=============  ===================================================  ==========  ==========
signoff-1.3    release 1.3                                          89.97       +59.1 ps
g14a           macro clock gates and the staging change, release    58.63       +56.0 ps
               1.3's spare sites; signoff --only power, slack,
               clocks, electrical
g14b           as g14a with the spare sites planned on run g14a;    58.69       +64.4 ps
               signoff --only power, ir, slack, clocks, electrical
signoff-1.4    make signoff of commit 890e6c4, layout equal to      58.69       +64.4 ps
               run g14b's (same final DEF)
=============  ===================================================  ==========  ==========

Run g14b's final DEF has the MD5 of the release build's (a7137fbf...).

2. Breakdown of release 1.4
===========================

``make power-breakdown`` ran in the release build of run signoff-1.4
(scripts/power_breakdown.py on the sign-off folder, the census classes
and the limits). Every sum of parts lies within 0.0001 mW of the sign-off
figure it stands for. The split of the total against record power-1.3
is given below, in mW.

==========================================  ===========  ===========
Part                                        signoff-1.3  signoff-1.4
==========================================  ===========  ===========
assumed macro power (9 x 5 mW, limits)      45.0000      45.0000
macros' own views, clock pins               34.0797      3.4799
macros' own views, other pins, switching    0.0612       0.0608
macros' own views, leakage                  1.1601       1.1601
standard cells                              9.6646       8.9890
power_mw                                    89.9656      58.6899
==========================================  ===========  ===========

The standard cells by census class compare as follows, in mW:

====================================  ===========  ===========
Class                                 signoff-1.3  signoff-1.4
====================================  ===========  ===========
flip-flops                            3.4883       3.2197
logic, with cones rebuilt by repair   2.7358       2.7508
clock tree buffers                    2.4827       2.1270
clock balance delay buffers           0.1122       0.1134
clock trunk buffers                   0.0929       0.0920
inferred clock gates                  0.3021       0.1951
regional clock gates                  0.0613       0.0691
macro clock gates                     none         0.0215
hold buffers                          0.0737       0.0770
repair buffers                        0.3155       0.3235
all standard cells                    9.6646       8.9890
====================================  ===========  ===========

The macro clock pins of run signoff-1.4 take an edge for each access
alone. The edges are given below per microsecond, the same for both
macros of a stream FIFO.

==========  ===============  =================  ===============
FIFO        rclk, 1.3 / 1.4  wclk, 1.3 / 1.4    reads = writes
==========  ===============  =================  ===============
packet      607.8 / 144.3    799.9 / 144.3      144.3
stream 0    607.8 / 66.2     799.9 / 66.2       66.2
stream 1    607.8 / 61.4     799.9 / 61.4       61.4
stream 2    607.8 / 71.4     799.9 / 71.4       71.4
stream 3    607.8 / 52.3     799.9 / 52.3       52.3
==========  ===============  =================  ===============

By clock domain the standard cells of run signoff-1.4 take 8.08 mW on
ls_clk, 0.75 mW on disp_clk and 0.12 mW on reg_clk, against 8.19, 1.30
and 0.13 mW in run signoff-1.3. With the macro clock pins added, disp_clk
drives 2.49 mW against 20.67 mW.

3. Where the saving comes from
==============================

The total fell by 31.28 mW. 30.60 mW of it is the macro views' clock-pin
energy, which is a figure of the model: a memory whose clock is gated by
its own enable would have charged the idle edges less in release 1.3
already. 0.68 mW comes from the block's own cells. The clock tree
buffers lost 0.36 mW with the 18 macro clock pins as loads, the 576
staging flip-flops 0.26 mW (0.357 to 0.095 mW), since they now load only
an accepted word, and the inferred clock gates 0.11 mW, of which the
staging registers' gates are part. The ten macro clock gates take
0.02 mW. Leakage (1.17 mW, 1.16 mW of it the macros') did not move.

4. Not checked
==============

The macro views are models with a flat 1.345 pJ per clock transition, so
the macro figures are only as good as those views. The activity comes
from a simulation without cell delays, so glitch power is left out, as
sign-off notes. Only the sign-off workload was analysed.
