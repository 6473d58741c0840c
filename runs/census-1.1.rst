.. ======================================================================
.. census-1.1.rst
.. Cell census and hold floor of release 1.1
.. ======================================================================

==========
census-1.1
==========

Release 1.1 (commit 02b7b06) has 36,267 placed cells. This run counted
them by class and cause on the build of run signoff-1.1, before any change
for release 1.2, and measured the floor that the hold requirement sets for
the hold buffers. It ran ``make census`` and ``make hold-floor`` with
``CENSUS_RESULTS``, ``CENSUS_LOGS`` and ``CENSUS_SIGNOFF`` pointed at that
build. The scripts are scripts/census.py and scripts/hold_floor.tcl with
their make include, scripts/census.mk.

Method
======

Each instance of the final DEF takes a class from its name, cell and loads.
The stage at which it first appears comes from the instance lists of the
stage databases, and its cause from the repair that ran at that stage
and that stage's log. A hold buffer is classed by the endpoints it reaches
forward through logic: scan-in (SI), flip-flop data (D), macro pins, output
ports, clock-gate enables or reset. Reset covers the six synchronizer
flip-flops, traced from the three reset ports, and the paths that start
there. A buffer that reaches two classes is counted as mixed. Area comes
from the LEF, leakage and workload power at TT from the sign-off power
table, and leakage at SS from an OpenROAD session with the SS libraries.
The macros have only a typical view, so their SS leakage is their TT
figure. Every count reconciles with the cell report, and
``make census-faults`` sees the census fail on a DEF with one instance of
no known class.

Census
======

The table below gives the classes of release 1.1. Power is the workload's
at TT, leakage is in uW.

===========================================  =========  =========  ========  ========  =========
Class                                        Instances  Area um2   Leak TT   Leak SS   Power mW
===========================================  =========  =========  ========  ========  =========
logic                                        19,184     2,033.06   2.230     26.884    2.712
logic rebuilt by setup repair                305        38.52      0.080     0.978     0.037
flip-flops                                   6,084      2,224.84   1.894     24.699    3.483
regional clock gates                         18         5.51       0.068     0.692     0.066
inferred clock gates and their clones        203        142.07     1.718     17.238    0.305
clock tree, trunk and balance buffers        389        87.94      1.418     14.363    2.772
hold buffers, scan-in                        1,808      127.08     0.063     0.611     0.022
hold buffers, flip-flop data                 1,286      104.25     0.040     0.452     0.016
hold buffers, macro pins                     818        58.07      0.033     0.341     0.040
hold buffers, output ports                   97         7.33       0.004     0.037     0.016
hold buffers, clock-gate enables             16         0.96       0.001     0.008     0.000
hold buffers, reset                          5          0.41       0.000     0.001     0.000
hold buffers, mixed                          52         4.20       0.002     0.017     0.000
port buffers                                 740        43.36      0.025     0.275     0.059
repair buffers, slew                         23         2.60       0.005     0.045     0.008
repair buffers, setup                        37         3.62       0.037     0.211     0.014
repair buffers, timing-driven placement      649        53.58      0.211     1.802     0.238
scan_en tree and scan port buffers           312        32.73      0.079     0.556     0.002
ties, write masks of the macros              576        25.19      0.001     0.001     0
ties without load                            123        5.38       0          0         0
ties on flip-flop data                       5          0.21       0          0         0
taps and end caps                            3,528      102.88     0          0         0
macros                                       9          n/a        1,160.1   1,160.1   35.300
placed, without fill                         36,267     5,103.79   1,168.0   1,249.3   45.091
===========================================  =========  =========  ========  ========  =========

No buffer was inserted for capacitance, fanout or wire length. The
649 buffers of timing-driven global placement carry no cause in its log,
which gives only the area it added, so they stay in a row of their own.
The port buffers are required, since sign-off's electrical check wants a
buffer at every digital port. The 690 ties of the write masks beyond one
a macro and those without load, and the five flip-flops with constant
data, serve no need.

Hold floor
==========

The floor is the set of endpoints that miss hold at FF with no hold buffer
at all, under the project's constraints and a margin of 5 ps in both
modes, the margin of the repair on the routed block. ``make hold-floor``
opens one OpenROAD session a mode on the final layout with sign-off's FF
parasitics, and checks that each endpoint's extracted hold slack equals
sign-off's. It then estimates parasitics from placement with the pads in
place and again with all 4,082 removed, and takes each endpoint's slack
without pads as the second estimate plus that endpoint's own difference
between the extracted and the first estimated slack. The difference had a
spread (one standard deviation) of 4.2 ps in func and 7.3 ps in shift
mode, which is the error of one endpoint's figure.

The table below gives the endpoints below the margin without pads, each
counted once with the larger need of its two modes.

=======================  =========  ========  ==================  ===============
Endpoint class           Endpoints  Need ns   Within one spread   HB4xp67 chains
=======================  =========  ========  ==================  ===============
scan-in (SI)             1,643      24.09     1,228               2,037
flip-flop data (D)       1,054      44.15     180                 1,752
macro pins               651        8.34      174                 651
output ports             33         0.83      1                   33
clock-gate enables       14         0.09      10                  14
reset                    1          0.07      0                   2
total                    3,396      77.56     1,593               4,489
=======================  =========  ========  ==================  ===============

The last column counts, for each endpoint alone, the HB4xp67 cells (36.3
ps each at FF as placed, with the early derate) that its need takes.
Endpoints that share a path can share pads, which is why 4,082 buffers
serve where this count gives 4,489. The floor in cells therefore lies
below 4,489, and the figure that the release's hold buffers are compared
with is the endpoint count and need above.

Of the 4,082 hold buffers, 201 reach only endpoints that meet the margin
with no pads, so they lie above the floor for certain: 62 on flip-flop
data, 58 on macro pins, 41 on scan-in, 30 on output ports, 7 on clock-gate
enables, 2 mixed and 1 on reset. Buffers in chains that a path needs only
in part were not counted by this test.

Not done
========

Repair buffers that no violation needs now were not measured. The hold
floor rests on placement estimates corrected per endpoint, and 1,593
endpoints, most of them scan-in links needing under 2 ps, have a need
within one spread of their error.
