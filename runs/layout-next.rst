.. ======================================================================
.. layout-next.rst
.. First routed layout and its sign-off
.. ======================================================================

===========
layout-next
===========

The first layout routed to GDS after the floorplan fix, with the chains
stitched and the ls_clk trunk in place (flow variant next, ``make
place cts grt route final FLOW_VARIANT=next``, about 5 minutes). Sign-off
(``signoff run signoff/dptx.toml -D variant=next``, 31 min 42 s) passed 23
checks and failed six::

    FAIL  ir     drop/VDD: 7.1647 % (at most 3), 50.2 mV at u_stream_fifo0.u_ram_low.u_macro
    FAIL  drc    rule/M6.W.2: 41 of 'Max. vertical width of M6 : 640nm'
                 rule/V7.M7.EN.1: 12 of 'Min. enclosure of V7 by M7 ...'
    FAIL  slack  hold/shift/FF: -0.039685 ns, 145 of 13019 endpoints miss
    FAIL  crossings  1188 crossings with no [[crossing]] entry: u_csr_port.rate_words[40] ...
    FAIL  structure  8 unread inputs: csr_wdata[24] ... csr_wdata[31]

Setup slack was +45.9 ps at SS. The drop peaked over the north-west SRAM,
far from the M9 pins, because the M5 straps and the M8 and M9 straps were
too sparse, and the wide M6 landings under the M8 straps broke the M6
width rule. The grid was rebuilt with M5 straps of 0.216 um every 2.16
um, M8 and M9 every 10.8 um and at most four rows of cuts in each stack.
The rate registers' new name was added to the qualified crossing, and
the unused upper write-data bits were listed with their reason (no
register field is wider than 24 bits). The shift-mode hold misses led to
delaying the disp_clk and reg_clk trees to the mean ls_clk insertion and
to hold repair in shift mode after global routing.
