.. ======================================================================
.. clock-lvt.rst
.. Clock cells in LVT, first attempt at ls_clk insertion
.. ======================================================================

=========
clock-lvt
=========

The first of three attempts at the ls_clk insertion delay of run
layout-base (398.6 ps at SS against the specification's 350 ps). The clock
report's path to the latest sink of layout-base, read stage by stage at SS
with extracted parasitics, was::

     98.8  tap buffer output, three LVT trunk levels from the port
    128.8  regional gate u_gate_alloc (ICGx4, RVT)
    258.5  three RVT buffer levels of the regional tree
    289.4  inferred gate clockgate$_26 (ICGx8DC, RVT)
    369.5  two RVT buffer levels below the inferred gate, at the flop

Every stage below the trunk was an RVT cell, because the synthesized gates
are RVT and the tree builder picked RVT buffers. The run took the same
placement (copied from layout-base) and rebuilt the tree onwards with the
gates swapped to their LVT twins and an LVT buffer list for the builder.

The project's clock report on the routed layout::

    PASS insertion: worst ls_clk insertion 332.5 ps at slow (at most 350)
    PASS skew: ls_clk skew 38.1 ps over all sinks at slow, 294.4 to 332.5 ps (at most 80)
    PASS insertion: worst ls_clk insertion 198.7 ps at fast (at most 350)
    PASS skew: ls_clk skew 22.5 ps over all sinks at fast, 176.2 to 198.7 ps (at most 80)

The limit was met with only 17.5 ps to spare, less than the difference
between the global-route estimate and extraction seen in layout-base, so
the structure itself was changed next (run clock-clone). Sign-off was not
run on this layout.

=============  ============  ==========
Figure         layout-base   clock-lvt
=============  ============  ==========
insertion, SS  398.6 ps      332.5 ps
skew, SS       50.0 ps       38.1 ps
insertion, FF  222.7 ps      198.7 ps
skew, FF       28.9 ps       22.5 ps
=============  ============  ==========
