.. ======================================================================
.. signoff-rc1.rst
.. Clean make signoff of the first release candidate
.. ======================================================================

===========
signoff-rc1
===========

One ``make signoff`` in a fresh clone of commit 6243d6f, with build/
empty, took 37 min on this machine. It removed every flow result, rebuilt
the block from synthesis to GDS with the eco stage, ran ``signoff run
signoff/dptx.toml --record``, which wrote runs/signoff.csv, and then the
project's checks: the clock report at SS and FF, the floorplan and layout
checks, the four-state and scan-shift runs, the cell report, the views
with their port comparison, and the views' fault case. The make target
exited 0.

The layout equals that of run clock-closure, as the flow repeats exactly at
a fixed thread count: the eco stage printed the same slacks, and every
figure of sign-off matched. The bench of this commit is the one that also
follows a lane-count commit issued again after ls_rst_n at one and two
lanes.

Sign-off ended OPEN, with 27 checks passed and only the locked die-area
goal open, which stands in signoff/pending because the limit misstates the
frozen outline::

    PASS  slack        36 of 36 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     lines 738 of 738, branches 278 of 278
    PASS  mutants      29 of 30 and 20 of 20 caught
    PASS  ir           drop/VDD 2.8873 % (at most 3), drop/VSS 2.4924 %
    PASS  drc          3 of 3 items passed
    OPEN  goals        die_area_um2/max: 15734 (at most 15734)
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dptx (not signed off): 27 passed; open: goals

The worst slack of each mode and corner, in ps, is given below.

=====  =====  ======  ======  ======
Mode   Check  SS      TT      FF
=====  =====  ======  ======  ======
func   setup  +34.6   +274.8  +327.7
func   hold   +51.5   +28.9   +12.1
shift  setup  +910.4  +940.8  +957.7
shift  hold   +36.5   +17.3   +4.4
=====  =====  ======  ======  ======

The project's checks in the same run::

    PASS insertion: worst ls_clk insertion 284.8 ps at slow (at most 350)
    PASS skew: ls_clk skew 45.9 ps over all sinks at slow, 239.0 to 284.8 ps (at most 80)
    PASS insertion: worst ls_clk insertion 172.2 ps at fast (at most 350)
    PASS skew: ls_clk skew 28.3 ps over all sinks at fast, 143.9 to 172.2 ps (at most 80)
    PASS gated_share: 4642 of 4869 ls_clk flops behind a regional gate (95.3%, at least 85%)
    PASS outline: die 103.140 x 152.550 um, core 2.160 2.160 100.980 150.390
    PASS chains: 16 chains through all 6084 scan flops: ls_clk 13 x 374-375,
         disp_clk 2 x 423-424, reg_clk 1 x 368-368
    PASS four-state netlist: no unknown output after reset, 1914 ls_clk cycles
    PASS scan-shift netlist: 16 chains, 6084 flops, 1740 bits compared at scan_out
    PASS ss func latest: 138 outputs, worst difference +0.62 ps at scan_out[7] (at most 2.0)
    PASS ff func latest: 138 outputs, worst difference +0.33 ps at csr_ack (at most 2.0)
    the view comparison reported every fault of the case

The cell report::

    taps and end caps             3528
    ties                           704
    macros                           9
    clock gates                    223
    clock buffers                  413
    hold buffers                  6906
    scan enable buffers            194
    repair buffers                1559
    flip-flops                    6084
    logic                        19513
    placed, without fill         39133

The table below compares the figures of runs/signoff.csv with those that
run layout-base had recorded.

==================  ===========  ===========
Figure              layout-base  signoff-rc1
==================  ===========  ===========
setup_slack_ns      0.024762     0.034644
hold_slack_ns       -0.038228    0.004441
power_mw            90.909       90.158
cell_area_um2       6,249.4      5,158.9
wire_length_um      252,209      231,007
timed_endpoints     26,320       26,484
die_area_um2        15,734       15,734
synth_cells         26,049       26,049
==================  ===========  ===========

Not run in this run: CI's fault cases for the floorplan, constraint and
placement checks, which CI runs on every landing, and the --release run,
which is recorded in run release-rc1. Run signoff-1.0 later repeated
this on the commit with smaller hold margins.
