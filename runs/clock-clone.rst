.. ======================================================================
.. clock-clone.rst
.. Inferred gates without trees, and the first routed hold repair
.. ======================================================================

===========
clock-clone
===========

The second attempt at the ls_clk insertion delay, on top of the LVT cells
of run clock-lvt. Below each inferred gate the tree builder had put a root
and a leaf buffer (about 80 ps at SS), where the specification has the gate
replace the last buffer level. The inferred gates' nets are no longer given
to the builder, and each gate drives its flip-flops directly. Some gates
drove flip-flops spread over up to 59 x 73 um, so every gate whose
flip-flops spread over more than 30 um of half perimeter is cloned with the
same enables, once for each cluster found by bisection, and each copy is
placed among its own flip-flops. 123 inferred gates gave 69 clones. The
change was reviewed against the specification before it entered the flow
(design review, section 4).

The project's clock report on the routed layout::

    PASS insertion: worst ls_clk insertion 274.4 ps at slow (at most 350)
    PASS skew: ls_clk skew 37.1 ps over all sinks at slow, 237.3 to 274.4 ps (at most 80)
    PASS insertion: worst ls_clk insertion 165.7 ps at fast (at most 350)
    PASS skew: ls_clk skew 23.6 ps over all sinks at fast, 142.1 to 165.7 ps (at most 80)

Sign-off's slack check on this layout, before any repair on the routed
block, left one shift-mode miss, where layout-base had 44::

    fail hold/shift/FF: -0.004693 ns (at least 0), scan_in[3] to
         u_stream_reader2.word[0]$_DFFE_PP_/SI; 1 of 13088 endpoints miss

The trees now track each other from SS to FF, so the cross-domain paths of
layout-base no longer miss. There, at FF, the worst path ran from
u_csr_port.pending_lanes[0] (reg_clk) to u_advance_control.active_lanes[0]
(ls_clk). Its launch clock took nine LVT matching buffers of about 13 ps
and two RVT tree buffers (155.3 ps), and its capture clock the LVT trunk,
five LVT balance buffers, the free-running buffer and three RVT tree and
balance stages (226.5 ps). The data took 63 ps, which against 71 ps of
clock difference and 25 ps of uncertainty left -38.2 ps. The matching
chains had been sized at SS, where the RVT stages are relatively slower, so
the gap opened at FF. With every stage in LVT and the free branches no
longer raised by a tall gated tree, the same path met hold at every corner. The new eco stage (hold repair on the routed
block with extracted parasitics, in both modes) was first run here. With
the repair's default options and a 15 ps margin it put 617 hold buffers
in and cost 30 ps of functional setup at SS. With a 5 ps margin it still
resized 880 cells and put 317 buffers on 11 endpoints, because it also pads
endpoints that already meet the margin. With the options that stop this
(tools/README.rst), it put in 8 buffers and resized 3 cells, and sign-off
then passed every slack item (36 of 39, the other three being the pending
rows with nothing left under them).

The clock-gating checks gained from the change. The worst setup slack on
the enable of a regional gate at SS rose from 410.2 ps (layout-base) to
502.6 ps, and on that of an inferred gate from 138.1 ps to 229.4 ps
(extracted, functional constraints).

The layout still held 16,238 hold buffers, which the next run took on
(run hold-cells).

==============================  ============  ===========
Figure                          layout-base   clock-clone
==============================  ============  ===========
insertion, SS                   398.6 ps      274.4 ps
skew, SS                        50.0 ps       37.1 ps
insertion, FF                   222.7 ps      165.7 ps
shift hold, FF, before the ECO  -38.2 ps      -4.7 ps
shift hold, FF, after the ECO   not run       met
regional enable slack, SS       410.2 ps      502.6 ps
inferred enable slack, SS       138.1 ps      229.4 ps
hold buffers                    17,868        16,238
==============================  ============  ===========
