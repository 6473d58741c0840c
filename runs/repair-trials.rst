.. ======================================================================
.. repair-trials.rst
.. Three attempts to take unneeded repair buffers out
.. ======================================================================

=============
repair-trials
=============

Release 1.2 (run signoff-1.2) has 1,647 repair buffers, 740 of them at the
ports. Run repair-need found 193 of the others unneeded on placement
estimates. These trials tried to take repair buffers out of the routed
block of release 1.2 in the ECO stage. Each ran on a copy of run r12d's
build (variant r12e), whose layout equals that of run signoff-1.2, with
``make eco final FLOW_VARIANT=r12e ECO_REPAIR_LIST=...`` and then
``signoff run signoff/dptx.toml --only slack,electrical -D variant=r12e``
where the flow's figures allowed. The ECO stage's option
(flow/eco_repair.tcl) is off by default and was not used in any release.

Attempts
========

The table below gives the three attempts and their outcome. Setup is at SS
in func mode, hold at FF.

=====================================  =======  ========  ==========================  ========
Attempt                                Removed  Put back  Outcome                     Repair
                                                                                      buffers
=====================================  =======  ========  ==========================  ========
release 1.2 (run signoff-1.2)          0        0         signed off, setup +78.0 ps  1,647
1. the 193 of run repair-need, taken   189      0         sign-off: setup +43.1 ps,   1,458
   out after the hold ECO                                 hold -8.1 ps (func) and
                                                          -10.4 ps (shift), 84 pins
                                                          over the slew limit
2. the same list before the hold       189      31        flow after the ECO: setup   1,489
   repair, then slew repair and the                       +21.5 ps, hold -9.2 ps
   hold repair                                            (shift)
3. every repair buffer whose output    320      88        flow after the ECO: setup   1,415
   keeps 50 ps of setup and the hold                      -123.6 ps
   margin plus 5 ps without it, then
   slew and hold repair
=====================================  =======  ========  ==========================  ========

The tool kept four of the listed slew buffers in attempts 1 and 2, and
nine in attempt 3. Attempt 1 was routed and signed off in part, the
others failed on the flow's own figures after routing and extraction and
went no further.

Cause
=====

A repair buffer isolates a load from its driver. Taken out, it hands the
driver the whole load, so the driver's delay and slew grow on every path
through it, which neither the buffer's own output slack (attempt 3) nor
placement estimates (attempts 1 and 2) foresee. The ECO stage repairs
only hold and slew on the routed block, not setup, so it cannot win back
what the removal costs. The hold misses of attempt 1 lie on paths from input
ports (csr_addr[4] to u_csr_port.cross_address[4] at -8.1 ps in func mode,
scan_in[12] to the first flip-flop of its chain at -10.4 ps in shift
mode), which the repair-need measurement did not check.

Result
======

The repair buffers stay as release 1.2 has them, 1,647 with 740 at the
ports, and the aim of bringing them to their floor is missed after these
three attempts. A fourth would have to take buffers out before the setup
repair on the global routes, where setup can still be repaired, and was
not tried.
