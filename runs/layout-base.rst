.. ======================================================================
.. layout-base.rst
.. Routed layout signed off with two open checks
.. ======================================================================

===========
layout-base
===========

The layout of the committed flow (commit 6ed8f98) from a clean synthesis:
``make flow-all`` (3 min) and then ``signoff run signoff/dptx.toml -j 8``
(29 min 35 s). Synthesis gave 26,058 cells, and the routed block holds
47,005 placed cells (81,604 instances with fill), 6,249 um2 of cells and
60.3% final utilization. Global routing left 13 gcell edges over the
adjusted capacity, all with free tracks, and setup was +16.7 ps on the
global routes, so detailed routing went ahead. It ended with no router
violation.

Sign-off passed 27 checks and failed two::

    FAIL  slack  hold/shift/SS: -0.017332 ns, 5 of 13019 endpoints miss
                 hold/shift/TT: -0.028524 ns, 14 of 13019 endpoints miss
                 hold/shift/FF: -0.038228 ns, u_csr_port.pending_lanes[0] to
                 u_advance_control.active_lanes[0]; 44 of 13019 endpoints miss
    PASS  ir     2 of 2 items passed
    PASS  drc    3 of 3 items passed
    ERROR record runs/signoff.csv has no row for dptx
    figures: setup_slack_ns=0.024762 hold_slack_ns=-0.038228 power_mw=90.909
             die_area_um2=15734 cell_area_um2=6249.4 synth_cells=26049

The misses are functional crossings between the three domains, which the
shift mode times as paths of one scan clock. The flow repairs shift-mode
hold on the global routes with a 30 ps margin, and detailed routing and
extraction still take the shortest of them below zero. In func mode the
worst hold slack is +13.4 ps at FF.

The project's clock report on the same layout::

    PASS gated_share: 4642 of 4869 ls_clk flops behind a regional gate (95.3%)
    FAIL insertion: worst ls_clk insertion 398.6 ps at slow (at most 350)
    PASS skew: ls_clk skew 50.0 ps over all sinks at slow, 348.6 to 398.6 ps

The trunk reaches the taps in about 90 ps. The tree builder then puts the
inferred gates up to three levels below each regional gate with a buffer
under them, and the balancing step can only add delay, so every branch is
raised to the latest sink. At FF insertion is 222.7 ps and skew 28.9 ps.
Both open items stand in signoff/pending. Not run on this layout: the
ECO stage, which does not exist yet.

The project's simulations on the same build (``make four-state
four-state-faults scan-shift``)::

    PASS four-state netlist: no unknown output after reset, 1914 ls_clk cycles
    PASS four-state-faults: both cut resets reported
    PASS scan-shift netlist: 16 chains, 6084 flops, 1740 bits compared at scan_out

The four-state run had failed on the synthesized netlist before commit
3e320b5: the register port's handshake state stayed unknown after
power-up in gates, where the RTL's if statement had hidden it, and the
pending copy and the whole link followed it (72,561 unknown output
samples, no access acknowledged). The port now drops a waiting access
whenever both resets are seen.
