.. ======================================================================
.. hold100.rst
.. Shift-mode hold margin raised to 100 ps
.. ======================================================================

=======
hold100
=======

Run layout-base left 44 shift-mode hold misses at FF (worst -38.2 ps),
all on functional paths between the three clock domains, which the shift
mode times as paths of one scan clock. The flow repairs shift-mode hold
on the global routes with a margin, 30 ps in that run. This run raised
the margin to 100 ps (``SHIFT_HOLD_MARGIN=100``, flow variant hold100,
``make grt route final`` from the base clock tree, 1 min 45 s) and timed
the result with ``signoff run signoff/dptx.toml --only slack -D
variant=hold100``::

    hold/shift/SS: -0.047324 ns, u_stream_fifo1.write_flushed to
                   u_stream_fifo1.u_sync_write_flushed.first; 45 of 13019 endpoints miss
    hold/shift/TT: -0.048217 ns, 50 of 13019 endpoints miss
    hold/shift/FF: -0.046185 ns, 73 of 13019 endpoints miss
    setup_slack_ns=0.024152

The repair inserted 8,519 hold buffers in shift mode against 7,870 at 30
ps, yet the misses grew. They therefore do not come from too small a
margin on the global routes but from what changes after that repair:
the clock balance on detailed routes and the extracted clock wires move
the disp_clk and reg_clk trees against the ls_clk tree. The margin stays
at 30 ps. The next step is a hold repair in shift mode on the routed
database with the extracted parasitics, as a scripted ECO stage.
