.. ======================================================================
.. clock-closure.rst
.. Chains by clock net, and the closed layout before the clean run
.. ======================================================================

=============
clock-closure
=============

The layout of commit e894f6a, rebuilt from placement (``make place cts grt
route eco final``, 3 min 40 s on 8 threads) and signed off by
``signoff run signoff/dptx.toml -j 8`` (42 min, under the load of other
runs). It adds one change to run hold-cells. The scan chains were stitched
by location alone, so neighbours in a chain often hung on different
inferred gates and a shift hop saw the gate delay as skew. Flops that share
a clock net now follow each other in their chain, each group in its own
serpentine and the groups in a serpentine by their centres. Chain lengths
are unchanged (ls_clk 13 x 374 to 375, disp_clk 2 x 423 to 424, reg_clk 1
x 368).

The cell report of the routed layout::

    clock gates                    223
    clock buffers                  413
    hold buffers                  6906
    repair buffers                1559
    flip-flops                    6084
    logic                        19513
    placed, without fill         39133

Of the 6,906 hold buffers, 3,181 came from functional repair after the tree
(scan_en held at 0, 15 ps margin), 910 from functional repair on the global
routes, 2,599 from shift-mode repair there (10 ps margin) and 216 from the
eco stage. Traced to their loads, most still pad scan hops: the register
port's chain alone takes 782, because reg_clk's hold uncertainty is 100 ps
and every hop of its chain needs about three delay cells at FF, and each
stream reader's chains take about 300, against shift mode's 25 ps. These
follow from the specification's uncertainties and were left.

The eco stage on the routed block::

    ECO shift before fast: setup 957.3 ps, hold -15.5 ps
    ECO shift after fast: setup 957.3 ps, hold 5.1 ps
    ECO func after slow: setup 28.0 ps, hold 52.6 ps

Sign-off passed 26 checks. Slack failed only on the three pending rows of
shift-mode hold, which had nothing left under them and were removed. Goals
failed on the die area, 15,734.007 um2 against the locked maximum of 15,734
um2, which is the area of the frozen outline (103.140 x 152.550 um) and now
stands in signoff/pending. Record failed because the figures moved, as
expected::

    PASS  slack  setup/func/SS: 0.034644 ns, u_slot_allocator.underrun_count[32] to [63]
    PASS  ir     drop/VDD 2.8873 % (at most 3), 20.2 mV at u_stream_fifo0.u_ram_high.u_macro
    PASS  drc    3 of 3 items passed
    FAIL  goals  die_area_um2/max: 15734 (at most 15734)
    FAIL  record cell_area_um2: 5158.9, recorded as 6249.4 (within 125)
    figures: power_mw=90.158 setup_slack_ns=0.034644 hold_slack_ns=0.004441

The project's clock report by regional gate, in ps, at SS and FF, before
(run layout-base) and after:

.. code-block:: text

                              layout-base                  clock-closure
    branch               sinks  SS max  skew  FF max  skew    SS max  skew  FF max  skew
    free_running           227   386.3  24.3   222.7  11.1    269.9  24.9   161.6  13.8
    u_gate_alloc           835   379.3  30.7   213.6  19.9    264.1  22.8   160.8  16.5
    u_gate_lane0_front      97   363.6   1.1   208.7   1.3    260.3   0.8   155.9   1.1
    u_gate_lane0_gear       56   375.8   0.7   215.8   0.6    257.1   0.5   153.9   0.6
    u_gate_lane1_front      97   378.2   1.4   217.4   1.6    248.5   1.1   149.1   1.1
    u_gate_lane1_gear       56   373.5   0.6   213.9   0.7    246.5   0.6   147.9   0.7
    u_gate_lane2_front      97   359.7   0.9   206.5   0.8    261.8   0.9   156.4   0.9
    u_gate_lane2_gear       56   359.5   1.6   206.2   1.6    262.5   0.8   157.0   0.9
    u_gate_lane3_front      97   365.8   0.9   210.1   0.8    264.2   1.0   158.2   2.1
    u_gate_lane3_gear       56   364.6   1.0   210.8   1.0    265.6   0.5   158.9   0.6
    u_gate_packet          285   391.3  32.9   220.1  17.5    281.2  13.0   167.5   8.0
    u_gate_rs              197   371.5   3.5   214.9   4.7    266.8   3.3   160.4   3.4
    u_gate_stream0         546   378.8  24.7   214.7  20.0    265.5  22.7   161.6  17.7
    u_gate_stream1         546   398.6  40.3   221.1  18.6    262.0  23.1   157.7  12.7
    u_gate_stream2         546   383.8  23.7   212.5   6.9    269.3  11.5   163.1   9.1
    u_gate_stream3         546   382.3  17.9   216.3  10.8    284.8  15.7   172.2  12.1
    u_gate_xbar_merge      282   374.9   3.6   214.4   4.2    255.1   2.3   155.2   2.9
    u_gate_xbar_north      128   360.0   1.3   205.7   1.4    253.8   1.3   151.1   1.5
    u_gate_xbar_south      128   375.7   1.2   214.7   1.1    252.6   1.0   152.3   1.1

The table below compares the main figures with run layout-base. Hold is
the worst of every mode and corner.

==============================  =================  =================
Figure                          layout-base        clock-closure
==============================  =================  =================
ls_clk insertion, SS / FF       398.6 / 222.7 ps   284.8 / 172.2 ps
ls_clk skew, SS / FF            50.0 / 28.9 ps     45.9 / 28.3 ps
setup at SS, func               +24.8 ps           +34.6 ps
hold, worst (shift, FF)         -38.2 ps           +4.4 ps
hold, func, FF                  +13.4 ps           +12.1 ps
power, workload at TT           90.9 mW            90.2 mW
static drop, VDD                2.90%              2.89%
cell area                       6,249.4 um2        5,158.9 um2
hold buffers                    17,868             6,906
placed, without fill            50,542             39,133
detailed route violations       0                  0
==============================  =================  =================

Not run on this layout: the project's scan-shift and four-state runs and the
views, which the clean run of make signoff covers.
