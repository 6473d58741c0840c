.. ======================================================================
.. hold-cells.rst
.. Cause of the hold buffers and their removal
.. ======================================================================

==========
hold-cells
==========

Run clock-clone held 16,238 hold buffers among 48,756 placed instances.
Tracing each buffer chain to its load showed that most padded scan hops (the
SI pins), for example 2,159 in the register port's chain and about 870 in
each stream reader. The logs gave the cause. After the tree, functional
hold repair ran with scan_en free and padded every scan hop against the
functional margin (6,495 buffers). On the global routes, shift-mode repair
padded the same hops again against a 30 ps margin on top of the mode's
25 ps uncertainty (7,810). Every pad was a BUFx2 of about 8 ps at FF.

The run rebuilt the layout from placement with three changes: functional
repair after the tree holds scan_en at 0, shift-mode repair runs once on
the global routes with a 10 ps margin and pads only endpoints that miss,
and the HB delay cells are freed for hold repair. The eco stage then repairs
what extraction moves.

The cell report (make cell-report) of the routed layout::

    hold buffers                  7589
    placed, without fill         39737

The eco stage repaired 384 endpoints with 388 buffers::

    ECO shift before fast: setup 958.6 ps, hold -11.1 ps
    ECO shift after fast: setup 958.6 ps, hold 5.1 ps
    ECO func after slow: setup 52.8 ps, hold 53.0 ps

Insertion at SS was 278.7 ps and skew 46.2 ps. Sign-off was not run on this
layout. The remaining buffers still sat mostly on scan hops, whose launch
and capture flops often hung on different inferred gates, so the next run
stitched the chains by clock net (run clock-closure).

==============  ===========  ==========
Figure          clock-clone  hold-cells
==============  ===========  ==========
hold buffers    16,238       7,589
placed          48,756       39,737
insertion, SS   274.4 ps     278.7 ps
==============  ===========  ==========
