.. ======================================================================
.. repair-need.rst
.. Repair buffers that no violation needs
.. ======================================================================

===========
repair-need
===========

The layout of run r12d (release 1.2 configuration) holds 1,647 repair
buffers in the cell report. This run measured, for each class of them,
what taking the whole class out would break in setup at SS (functional
mode, scan_en held at 0, the SDC's 5% derates) and in the slew and
capacitance limits, and which buffers no violation needs. The limits are
the Liberty's (320 ps slew, the pins' capacitance). The SDC sets no limit
of its own, and neither the SDC nor the libraries set a fanout limit, so
no fanout check applies.

1. Method
=========

scripts/repair_need.tcl loads the DEF with the LEFs, the SS libraries and
the run-time copy of the SEQ libraries whose clock-gate GCLK arcs lose
their ``when`` condition, as scripts/hold_floor.tcl does. One session a
class times the block three ways:

a. with the flow's extracted parasitics (6_final.spef), buffers in place,
b. with ``estimate_parasitics -placement``, buffers in place,
c. with ``estimate_parasitics -placement`` after ``remove_buffers`` of the
   class.

Each endpoint's slack without the class is (c) plus that endpoint's own
difference (a) minus (b). Slew and capacitance violators are counted in
(a), (b) and (c), and a pin over a limit in (c) but not in (b) is a new
violation.

The class lists come from the instance lists of the stage databases
(scripts/census_stages.tcl run by the flow's own tool): a rebuffer that
first appears at global placement belongs to the placement class, one
that first appears after the clock tree or on the global routes to the
setup class. Before the removal the script checks that the list is not
empty and that every name is an instance, and after it that exactly the
listed instances left the block and that the 497 clock buffers remain.
``remove_buffers`` takes inverters for no buffer, so the 355 inverters
named rebuffer stay in place and are not measured (section 4).

A buffer is needed when an endpoint that the loads of its input net reach
falls under the 20 ps margin with its class removed, or when a pin of its
input or output net goes over a limit. Blame spreads to every buffer of a
shared cone, so a needed buffer may not be needed alone, and the count of
unneeded buffers is a lower bound. Buffers that pass this test in their
own class were then removed together in one more session, which found
six of them needed through buffers of another class on the same net
(111 new slew violators). Without those six, the session was clean.

The commands, run from /var/cache/dptx/repair-need with the flow's
settings for ``LIB_FILES`` (the SS libraries and the SEQ copies),
``LEF_FILES``, ``SET_RC_TCL`` and with ``SPEF_FILE`` at 6_final.spef and
``SDC_FILE`` at constraints/dptx_func.sdc, four sessions at once::

    env CLASS_NAME=placement CLASS_FILE=classes/placement.txt SETUP_MARGIN=20 \
        DEF_FILE=.../r12d/6_final.def ENDPOINT_FILE=out/endpoints_placement.tsv \
        BUFFER_FILE=out/buffers_placement.tsv UNNEEDED_FILE=out/unneeded_placement.txt \
      openroad -exit -no_init -no_splash -threads 1 scripts/repair_need.tcl

and the same for the classes setup, slew, ports and for the joint list.

2. Calibration
==============

The 13,234 endpoints of functional mode have a worst slack of +70.88 ps
extracted and +67.20 ps estimated from placement in run repair-need. The
difference (a) minus (b) has a mean of +0.69 ps and a spread (one standard
deviation) of 10.2 ps, with 98% of the endpoints between -30.1 and +29.8
ps and extremes of -75.7 and +61.0 ps. This spread is the error of one
endpoint's corrected figure. The estimate puts two pins over the slew
limit that extraction keeps under it. The flow's extraction is itself
3.6 ps more pessimistic on average than sign-off's SS parasitics of r12d
(spread 3.3 ps, worst endpoint +77.95 ps at sign-off).

3. Results
==========

The table below gives, for each class of run r12d, what removing all its
buffers breaks in run repair-need. Endpoints are counted with the
corrected slack. With every buffer in place, no endpoint is under 20 ps.

====================  =========  =======  =======  ========  ========  =========  =========  ========  ========
Class                 Instances  Removed  Under 0  Under 20  Worst ps  New slew   New cap    Unneeded  Unneeded
                                                                       violators  violators  in class  together
====================  =========  =======  =======  ========  ========  =========  =========  ========  ========
placement (rebuffer)  665        359      1,137    1,410     -941.77   3,600      9          101       98
setup (rebuffer)      211        162      248      292       -628.11   880        1          73        70
slew (load_slew)      31         31       0        0         +70.20    25         0          25        25
port buffers          740        740      0        0         +70.88    0          0          740       n/a
====================  =========  =======  =======  ========  ========  =========  =========  ========  ========

The Removed column counts the buffers that ``remove_buffers`` took, the
inverters of the class staying in place. The six needed slew buffers each
drive a net whose loads, among them the scan-out buffers, go over the slew
limit without them. The needed buffers of the placement class are needed
for setup in 199 cases and for a limit only in 59, those of the setup
class in 67 and 22.

The joint session removed the 193 buffers found unneeded (98 placement,
70 setup, 25 slew) and found no endpoint under 20 ps (worst +35.02 ps
corrected) and no pin over a limit::

    Repair need: removed 193 of 193 buffers, clock buffers 497 before and 497 after
    Repair need: class unneeded2 without its buffers, 13234 endpoints corrected,
      0 below 0 ps, 0 below 20 ps (0 extracted with the buffers), worst 35.02 ps
    Repair need: class unneeded2 without its buffers, slew 0, capacitance 0 over the limit, 0 new:

These 193 buffers (79 BUFx3, 65 BUFx2, 40 HB1xp67, 9 larger) lie above the
floor. Their names are in /var/cache/dptx/repair-need/unneeded.txt. The
740 port buffers break nothing in timing or the limits either, but
sign-off's electrical check requires them, so they are not counted.

The check of the buffer list was seen to fail: a session with an empty
list and one with a name that is no instance stopped before any removal::

    FAIL class empty: empty buffer list /var/cache/dptx/repair-need/classes/empty.txt
    FAIL class unmatched: nosuchbuffer is no instance of .../r12d/6_final.def

4. Not done
===========

The 355 inverters named rebuffer (306 placement, 49 setup) were not
measured, because ``remove_buffers`` does not take them. Of these, 226 are
single inverters whose inversion the logic needs, and 129 form inverter
pairs (49 first and 80 second inverters), which only a pair removal that
reconnects the loads could test. Buffers were not timed one at a time.
An attempt to undo each removal through the database's ECO journal left
the timer's slacks up to 25 ps off and crashed the next query, so the
cone test above replaced it. The needed buffers may therefore include some
that are needed only with their neighbours removed. The 193 unneeded
buffers were not removed from the layout, and no layout without them was
routed, extracted or signed off, so their figures rest on placement
estimates with an error of 10.2 ps (one spread) per endpoint. Hold, the
shift mode and the FF corner were not checked for the removal.
