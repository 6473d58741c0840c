.. ======================================================================
.. integration.rst
.. Notes for the display engine top
.. ======================================================================

=====================================
aquamarine-dptx integration notes
=====================================

1 Placement
===========

The display engine top places four copies of ``dptx``, one for each output
connector, as a flat hard block. The block is 1.5 times taller than wide.
Its stream, packet, register, reset and scan pins lie on the west edge and
its PHY lanes and ls_clk on the east edge, lane 0 in the north quarter. The
west pins of each stream sit beside that stream's FIFO macros, so the
display pipes should reach the block from the west.

A third of the M7 tracks of the block is left to the top's display buses as
full-height vertical bands whose widths add up to a third of the core
width. The block draws no signal, clock or power shape inside them, and its
LEF abstract leaves them free of obstructions on M7.

2 Clocks and resets
===================

ls_clk comes from the PHY transmit PLL, disp_clk from the display engine
and reg_clk from the register clock. The three are asynchronous to each
other and every crossing inside the block is synchronized. ls_clk must run
whenever reg_clk does, since register accesses to status registers and
commits are answered by the ls_clk side.

At power-up all three resets must be asserted together for at least three
reg_clk cycles while every clock runs. Later, each reset may be pulsed
alone for at least three reg_clk cycles, with the effects listed in the
specification, section 3.3. The block needs no reset sequencing between
the domains.

In scan shift the chip's clock controller drives the scan clock into all
three clock ports and holds scan_en at 1. The block has 16 chains from
``scan_in[i]`` to ``scan_out[i]``. ASAP7's scan flip-flop has only an
inverted output, so a chain inverts its data an odd or even number of
times according to its length, as the chain report states.

3 Timing
========

The port budgets are 560 ps in and out on disp_clk, 2.0 ns in and out on
reg_clk and 400 ps out on ls_clk. They count from the mean clock arrival at
the port registers, so the top must balance its clock arrival at the pins
to the block's insertion delay, which the clock report lists for each
corner. The SDC of each mode states the budgets as the block sets them.

4 Power
=======

The block's supply pins are its M9 straps, fed by the top. M8 and M9 carry
power only. The block's own static drop is held within 3% of the supply
on each rail, with 5 mW assumed for each SRAM macro. The top's drop adds to
it, so the top must budget its grid with the block's share taken off.

5 Views
=======

The hand-off views are built by the Makefile under build/ and are not
committed: the GDS, the LEF abstract, a Liberty view for each corner, the
netlist, the SPEF for each corner and the SDC for each mode.
