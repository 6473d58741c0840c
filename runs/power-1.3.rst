.. ======================================================================
.. power-1.3.rst
.. Power breakdown of release 1.3, run signoff-1.3
.. ======================================================================

=========
power-1.3
=========

Release 1.3 signs off at 89.97 mW at TT for the sign-off workload of
5,814.6 ns (run signoff-1.3, 523.11 nJ). Of this, 45 mW is the power that
the specification's limits assume for the nine register file macros (5 mW each),
and the rest is what the timer computed from the workload's activity and
the Liberty views. This record splits the figure of run signoff-1.3 into
the assumed power, the macros' own Liberty power and the standard cells,
compares the macro clock edges with the accesses of the workload, and
divides the standard-cell power among the clocks. Every figure here is
read from the reports of run signoff-1.3 and from nothing else.

1. Method
=========

``scripts/power_breakdown.py`` reads the sign-off folder of a run (its
report.json, power/instances.tsv, the macro Liberty views and mode.sdc in
power/, activity/activity.tcl and the netlist layout/final.v), the
census classes and the limits. It was run on the clean-clone build of
run signoff-1.3 (commit ac2a47c) and took 12 s::

    M=/var/cache/dptx/ms9/main
    python3 scripts/power_breakdown.py --signoff $M/build/signoff/dptx \
      --classes $M/build/flow/checks/census/classes.tsv \
      --limits $M/signoff/dptx.limits.toml

It exited 0 and ended with ``RESULT PASS``. Each sum of parts must lie
within 0.1 mW of the sign-off figure it stands for. A miss, a section that
cannot be computed, or an input that is missing or unreadable prints a
``FAIL`` line, and the script then exits 1.

``tests/cases/power_breakdown_faults.sh`` runs the script on a copy of
the same inputs, first unchanged (exit 0), then with three faults. Each
was caught with exit 1:

=======================================  ==============================================
Fault in the copy                        Line the case looks for
=======================================  ==============================================
row of u_stream_fifo3.u_ram_low removed  ``FAIL power_mw: parts give 81.0459 mW, sign-off 89.9656 mW``
one clock-tree buffer row removed        ``FAIL classes: census instances without a power row: 1, ...``
clock_power_mw raised by 0.5 mW          ``FAIL clock_power_mw: parts give 3.0512 mW, sign-off 3.5512 mW``
=======================================  ==============================================

The removed buffer row carries less than the 0.1 mW tolerance. It is
caught by the join of the power rows with the census, not by a sum.

2. Split of the total
=====================

The total of run signoff-1.3 falls into three parts:

===================================================  ========
Part                                                 mW
===================================================  ========
assumed macro power (9 macros x 5 mW, limits)        45.0000
macro Liberty power (instances.tsv)                  35.3010
standard cells, 76,240 instances                     9.6646
sum                                                  89.9656
sign-off power_mw                                    89.9656
===================================================  ========

The macro Liberty power of run signoff-1.3 is almost all internal power
on the clock pins. The clock-pin part is the rclk and wclk activity times
the pins' internal energy in the Liberty views of the power folder
(1.345 pJ per rise and per fall), and the rest of the internal power
belongs to the address, data and enable pins:

==================================================  ========
Macro Liberty power, nine macros                    mW
==================================================  ========
internal, rclk and wclk pins                        34.0797
internal, other pins                                0.0285
switching (rdata_out)                               0.0327
leakage (128.9 uW each)                             1.1601
total                                               35.3010
==================================================  ========

Per macro, run signoff-1.3 gives:

==================================  ===========  ========  =========  =======  ======
Instance                            Cell         Internal  Switching  Leakage  Total
==================================  ===========  ========  =========  =======  ======
u_packet_fifo.u_ram.u_macro         64x64        3.7938    0.0069     0.1289   3.9297
u_stream_fifo0.u_ram_high.u_macro   128x64       3.7895    0.0036     0.1289   3.9220
u_stream_fifo0.u_ram_low.u_macro    128x64       3.7895    0.0052     0.1289   3.9236
u_stream_fifo1.u_ram_high.u_macro   128x64       3.7892    0.0037     0.1289   3.9218
u_stream_fifo1.u_ram_low.u_macro    128x64       3.7892    0.0041     0.1289   3.9222
u_stream_fifo2.u_ram_high.u_macro   128x64       3.7897    0.0028     0.1289   3.9215
u_stream_fifo2.u_ram_low.u_macro    128x64       3.7897    0.0023     0.1289   3.9210
u_stream_fifo3.u_ram_high.u_macro   128x64       3.7888    0.0020     0.1289   3.9196
u_stream_fifo3.u_ram_low.u_macro    128x64       3.7888    0.0020     0.1289   3.9197
==================================  ===========  ========  =========  =======  ======

Values are in mW, and the cells are fakeregfile_64x64 and
fakeregfile_128x64.

3. Standard cells by census class
=================================

The census classes of the same build carry the standard-cell power of run
signoff-1.3 as follows, in mW, with the hold and repair buffers summed
over their classes:

======================================  =====  ========  =========  =======  ======
Class                                   Cells  Internal  Switching  Leakage  Total
======================================  =====  ========  =========  =======  ======
flip-flops                              6079   3.0854    0.4008     0.0021   3.4883
logic                                   19650  1.0634    1.6521     0.0026   2.7182
logic rebuilt by setup repair           135    0.0079    0.0097     0.0001   0.0176
clock tree buffers                      295    1.1587    1.3227     0.0012   2.4827
clock balance delay buffers             43     0.0867    0.0255     0.0001   0.1122
clock trunk buffers                     10     0.0505    0.0424     0.0000   0.0929
inferred clock gates                    204    0.1655    0.1349     0.0017   0.3021
regional clock gates                    17     0.0295    0.0317     0.0001   0.0613
hold buffers, every class               3769   0.0269    0.0467     0.0001   0.0737
repair buffers, every cause             1897   0.0447    0.2704     0.0004   0.3155
all standard cells                      76240  5.7193    3.9367     0.0086   9.6646
======================================  =====  ========  =========  =======  ======

The 460 spare cells, 9 ties, 40,144 fill and decap cells and 3,528 taps
and end caps together take under 0.0001 mW.

4. Reconciliation
=================

Each sign-off part of run signoff-1.3 equals its sum of parts to within
0.0001 mW:

======================  ==============================================  ========  ========
Sign-off figure         Parts                                           Sum       Sign-off
======================  ==============================================  ========  ========
power_mw                assumed + macro Liberty + standard cells        89.9656   89.9656
internal_power_mw       internal power of every instance                39.8276   39.8276
switching_power_mw      switching power of every instance               3.9694    3.9694
leakage_power_mw        leakage power of every instance                 1.1687    1.1687
clock_power_mw          census group clock (569 cells)                  3.0512    3.0512
sequential_power_mw     other cells with a Liberty ff (6,125)           3.4883    3.4883
combinational_power_mw  other standard cells                            3.1251    3.1251
macro_power_mw          assumed + macro Liberty                         80.3010   80.3010
pad_power_mw            no pad cells                                    0.0000    0.0000
======================  ==============================================  ========  ========

Note that sign-off counts the 46 spare flip-flops as sequential
(0.00001 mW), so the sequential figure is the census class flip-flops
plus the spare flip-flops. internal_power_mw, switching_power_mw and
leakage_power_mw hold the macros' Liberty power but not the assumed
45 mW.

5. Macro clock edges and accesses
=================================

An access is counted from bit 0 of the port's address. The FIFO's read
pointer steps by one on each pop (the macro's ren_in) and its write
pointer by one on each written word, so raddr_in[0] toggles once per read
and waddr_in[0] once per write. Bit 1 toggles 0.499 to 0.500 times as
often as bit 0 on every port of run signoff-1.3, as a pointer that steps
by one must. Rising edges are the pin's transitions divided by two, and
an idle edge is one without an access. The clock of each pin is the one
that the netlist trace of section 6 reaches it from.

The workload of run signoff-1.3 clocks and accesses the macros as follows
(per microsecond, one macro, the same for both macros of a stream FIFO):

==============  ======  ========  ========  ========  ========  ========  ========
FIFO            Macros  rclk      Reads     wclk      Writes    Pins      Idle
                        edges               edges               (mW)      (mW)
==============  ======  ========  ========  ========  ========  ========  ========
packet          1       607.8     144.3     799.9     144.3     3.787     3.010
stream 0        2       607.8     66.2      799.9     66.2      7.573     6.861
stream 1        2       607.8     61.4      799.9     61.4      7.573     6.913
stream 2        2       607.8     71.4      799.9     71.4      7.573     6.805
stream 3        2       607.8     52.3      799.9     52.3      7.573     7.011
all 18 pins             5,470.1   646.8     7,199.0   646.8     34.080    30.600
==============  ======  ========  ========  ========  ========  ========  ========

Pins is the clock-pin power of all the FIFO's macros, and idle the part of
it spent on idle edges (two transitions of 1.345 pJ each). Every rclk is
reached from ls_clk through the FIFO's regional clock gate (u_gate_packet,
u_gate_stream0 to 3) and every wclk
from disp_clk with no gate. The clock ports themselves toggle at 999.9
(ls_clk), 799.9 (disp_clk) and 250.0 (reg_clk) rising edges per
microsecond. Of the 12,669 macro clock edges per microsecond, 1,293.6
(10.2%) carry an access, and the 11,375 idle edges take 30.60 mW of the
34.08 mW.

If each macro clock pin had one rising and one falling transition per
access and no other, the clock pins would take 3.48 mW (20.23 nJ over the
workload) instead of 34.08 mW (198.16 nJ), a saving of 30.60 mW. Run
signoff-1.3's total would then be about 59.37 mW. This is an estimate
from the Liberty energy alone, and it leaves out the enable logic and
gate cells that such gating would add.

6. Standard-cell power by clock domain
======================================

The netlist of run signoff-1.3 (layout/final.v) was traced from the three
clock ports of its functional mode (power/mode.sdc). Clock-tree cells and
registers take the clock that reaches their clock pin, through buffers,
inverters and clock gates. Every other cell takes the domains of the
registers, macro outputs and clocked input ports (by their
set_input_delay) that reach it forward through logic, and a cell reached
from more than one domain is mixed. The trace found exactly the 569
cells of the census clock group as clock-tree cells, and no clock reaches
a data pin. The shares of run signoff-1.3's 9.6646 mW of standard-cell
power are:

=========  =====  ==========  =========  ======  ======  =======
Domain     Cells  Clock tree  Registers  Logic   Total   Share
                  (mW)        (mW)       (mW)    (mW)    (%)
=========  =====  ==========  =========  ======  ======  =======
ls_clk     22978  2.2930      2.9184     2.9753  8.1867  84.7
disp_clk   4537   0.6491      0.5527     0.1029  1.3047  13.5
reg_clk    2364   0.1091      0.0172     0.0025  0.1288  1.3
mixed      1906   0           0          0.0443  0.0443  0.5
unclocked  783    0           0          0.0001  0.0001  0.0
=========  =====  ==========  =========  ======  ======  =======

Every mixed cell is reached from both ls_clk and reg_clk registers, the
register port's settings feeding ls_clk logic. The unclocked cells are
the 460 spare cells, 9 ties and the 314 buffers of the scan_en tree (295
of its own and 19 from setup repair), which the case analysis holds at 0.
The 43,672 fill, decap, tap and end-cap cells are not in the netlist and
take no power, and no cell was left unassigned. With the macro clock pins
added, ls_clk drives 22.90 mW (8.19 plus 14.71 on rclk) and disp_clk
20.67 mW (1.30 plus 19.37 on wclk).

7. Reading of the total
=======================

The reading below was checked against the reports of run signoff-1.3:

    89.97 mW = assumed macro power 45 mW + macro clock pins 35.30 mW
    (census) + standard cells 9.66 mW; each write clock runs on every
    disp_clk edge (9 macros at 800 MHz), each read clock on every advance
    (20 of 33 ls_clk edges), together about 34 mW; the workload reads and
    writes each stream macro on at most one edge per 16-byte word.

Its parts fare as follows:

=====================================  ==========  ==========================================
Statement                              Verdict     Figures of run signoff-1.3
=====================================  ==========  ==========================================
45 + 35.30 + 9.66 = 89.97 mW           confirmed   45.0000 + 35.3010 + 9.6646 = 89.9656 mW
35.30 mW is macro clock pins           corrected   35.30 mW is all macro Liberty power, clock
                                                   pins 34.08 mW, leakage 1.16 mW, other
                                                   pins and switching 0.06 mW
write clocks on every disp_clk edge    confirmed   799.9 edges/us on each wclk and on disp_clk
read clocks on 20 of 33 ls_clk edges   confirmed   607.8 edges/us, 0.608 of ls_clk (20/33
                                                   gives 606.0)
together about 34 mW                   confirmed   34.08 mW (wclk 19.37, rclk 14.71)
at most one edge per 16-byte word      confirmed   one read and one write edge per word on
                                                   each macro of the pair, on 6.5 to 11.7%
                                                   of the stream macros' edges
=====================================  ==========  ==========================================

The census row "register file macros, 35.3010 mW" is therefore the
macros' whole Liberty power and not their clock pins alone. The read clock
runs 1.8 edges per microsecond (0.3%, about ten edges over the workload)
above 20 of 33 ls_clk edges. The reports do not resolve these edges. In
the RTL the gate enable is also held high while the datapath is in reset.

8. Not checked
==============

The macro Liberty views are models with a flat 1.345 pJ per clock
transition, so the macro clock figures are only as good as those views.
The access counts rest on the pointers stepping by one per access, which
the RTL and the bit 1 counts support but which no report states. Only the
sign-off workload was analysed, and the gating estimate was not run
through the flow or the timer.
