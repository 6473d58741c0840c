.. ======================================================================
.. signoff-1.0.rst
.. Clean make signoff of release 1.0
.. ======================================================================

===========
signoff-1.0
===========

One ``make signoff`` in a fresh clone of commit 1f5c049, with build/
empty, took 41 min 46 s on this machine. It removed every flow result,
rebuilt the block from synthesis to GDS with the eco stage, ran ``signoff
run signoff/dptx.toml --record``, which wrote runs/signoff.csv, and then
the project's checks: the clock report at SS and FF, the floorplan and
layout checks, the four-state and scan-shift runs, the cell report, the
views with their port comparison, and the views' fault case. The make
target exited 0. The layout equals that of run hold6 (record
hold-margins): the eco stage printed the same slacks.

Sign-off ended OPEN, with 27 checks passed and only the locked die-area
goal open, which stands in signoff/pending because the limit misstates the
frozen outline::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     lines 738 of 738, branches 278 of 278
    PASS  mutants      29 of 30 and 20 of 20 caught
    PASS  ir           drop/VDD 2.8873 % (at most 3), drop/VSS 2.4921 %
    PASS  power        90.09 mW on the run test=workload, mode func, corner TT
    PASS  drc          3 of 3 items passed
    OPEN  goals        die_area_um2/max: 15734 (at most 15734)
    SIGNOFF OPEN dptx (not signed off): 27 passed; open: goals

The worst slack of each mode and corner, in ps, is given below.

=====  =====  ======  ======  ======
Mode   Check  SS      TT      FF
=====  =====  ======  ======  ======
func   setup  +70.5   +268.5  +324.4
func   hold   +45.3   +20.3   +4.8
shift  setup  +911.8  +942.3  +958.5
shift  hold   +35.5   +15.8   +3.7
=====  =====  ======  ======  ======

The project's checks in the same run::

    PASS insertion: worst ls_clk insertion 281.2 ps at slow (at most 350)
    PASS skew: ls_clk skew 42.8 ps over all sinks at slow, 238.4 to 281.2 ps (at most 80)
    PASS insertion: worst ls_clk insertion 167.5 ps at fast (at most 350)
    PASS skew: ls_clk skew 23.6 ps over all sinks at fast, 143.8 to 167.5 ps (at most 80)
    PASS gated_share: 4642 of 4869 ls_clk flops behind a regional gate (95.3%, at least 85%)
    PASS outline: die 103.140 x 152.550 um, core 2.160 2.160 100.980 150.390
    PASS chains: 16 chains through all 6084 scan flops: ls_clk 13 x 374-375,
         disp_clk 2 x 423-424, reg_clk 1 x 368-368
    PASS four-state netlist: no unknown output after reset, 1914 ls_clk cycles
    PASS scan-shift netlist: 16 chains, 6084 flops, 1740 bits compared at scan_out
    PASS ss func latest: 138 outputs, worst difference +0.61 ps at scan_out[8] (at most 2.0)
    PASS ff func latest: 138 outputs, worst difference +0.32 ps at csr_rdata[20] (at most 2.0)
    the view comparison reported every fault of the case

The clock report by branch at SS, in ps (the free-running logic is now
reported by the tap of its branch)::

    branch                sinks     min_ps     max_ps  skew_ps
    free_north_east          23      263.6      264.4      0.8
    free_north_west          93      248.4      251.2      2.8
    free_south_east          58      244.6      246.0      1.4
    free_south_west          53      267.9      269.3      1.4
    u_gate_alloc            835      241.6      264.3     22.7
    u_gate_packet           285      268.2      281.2     12.9
    u_gate_stream1          546      238.4      262.5     24.1
    u_gate_stream2          546      257.2      269.1     12.0

The cell report::

    taps and end caps             3528
    ties                           704
    macros                           9
    clock gates                    223
    clock buffers                  412
    hold buffers                  4201
    scan enable buffers            194
    repair buffers                1552
    flip-flops                    6084
    logic                        19511
    placed, without fill         36418

The table below compares the figures of runs/signoff.csv with those of
run layout-base and of the first candidate, run signoff-rc1.

==================  ===========  ===========  ===========
Figure              layout-base  signoff-rc1  signoff-1.0
==================  ===========  ===========  ===========
setup_slack_ns      0.024762     0.034644     0.07051
hold_slack_ns       -0.038228    0.004441     0.00366
power_mw            90.909       90.158       90.087
cell_area_um2       6,249.4      5,158.9      5,006.4
wire_length_um      252,209      231,007      227,652
hold buffers        17,868       6,906        4,201
placed instances    50,542       39,133       36,418
==================  ===========  ===========  ===========

Not run in this run: CI's fault cases for the floorplan, constraint and
placement checks, which CI runs on every landing. The --release run on the
same build is recorded in run release-1.0.
