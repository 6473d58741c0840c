.. ======================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ======================================================================

======================================
aquamarine-dptx design review
======================================

1 Findings before design
========================

The plan was reviewed before any design work against the requirements
alone. Each finding below was shown with a concrete failing case. The last
column names the bench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With ls_rst_n low every advance replica is 0, so the gated regions
       never see a clock edge and their synchronously reset registers stay
       unknown. Below four lanes the stopped lanes would never reset, and a
       mid-traffic reset left a reader's pointer behind its FIFO's cleared
       write pointer.
     - critical
     - Every regional enable is forced on during the data-path reset, which
       outlasts the free-running reset by at least 3 cycles.
       ``phy_lane_active`` is free-running.
     - four-state power-up run; ``ls_reset``
   * - DR-2
     - An allocator gate that also opened for register updates stepped the
       FEC position and the accumulators on a non-advance cycle, so parity
       landed in data slots from then on.
     - high
     - The allocator gate takes the advance alone. The pending copy lives
       in the reg_clk domain and is loaded on an advance edge at a frame
       boundary.
     - ``commits``
   * - DR-3
     - Availability was undefined. An empty FIFO that received one word
       could be granted before the word landed, sending stale bytes, and a
       count one advance ahead clamped a 63-slot stream with a full FIFO.
     - high
     - Exact byte count per source (landed, in flight, less untaken
       grants), applied in the same advance as the grant.
     - ``fifo``
   * - DR-4
     - A lane-count change at a frame boundary left a restarted lane's
       gearbox fill apart from the shared fill model for ever.
     - high
     - A lane-count change restarts the whole data path, as link training
       does, with the configuration kept and fresh seeds.
     - ``lanes``
   * - DR-5
     - A reset of one side during a register access returned stale data
       with an acknowledge, or completed the next access on an old
       acknowledge.
     - high
     - Reset-aware four-phase handshake (specification section 4.7).
     - ``reg_reset``, ``ls_reset``, ``registers``
   * - DR-6
     - Free-running registers on a bare trunk tap arrived 135 ps before the
       gated ones, far beyond the 80 ps skew limit.
     - high
     - Free-running groups hang on delay-matched branches. Skew budget of
       15 ps between taps, 35 ps in a region and 30 ps SRAM lead.
     - clock report, from the first routed run
   * - DR-7
     - An ICGx1 inferred below a regional gate added up to 147 ps of
       insertion, giving 392 ps against 350.
     - high
     - An inferred gate replaces the last buffer level, is a strong cell
       driving at most about 32 flip-flops and its net is listed for the
       tree builder.
     - clock report, from the first routed run
   * - DR-8
     - A commit acknowledged before it was applied let the next write join
       it in most commits at one lane.
     - medium
     - The commit is acknowledged only after the copy is applied.
     - ``commits``
   * - DR-9
     - A 16-byte packet window with an 8-byte macro stuffed long runs of
       packet slots while the packet FIFO held hundreds of bytes.
     - medium
     - 8-byte packet window, at most 2 packet slots in any 4 consecutive
       frame slots, other commits refused.
     - ``packets``
   * - DR-10
     - No free-running counter existed for the header timestamp, and a
       counter in the allocator region counted advances, not cycles.
     - medium
     - Free-running 24-bit counter in advance control, sampled at the
       grant.
     - latency and timestamp assertions in every run
   * - DR-11
     - A 10 um west strip left rows about 8 um long beside the macro column
       with no tap.
     - medium
     - Strip of at least 16 um, short rows at the column ends blocked, taps
       checked in CI.
     - floorplan check and the early sign-off run in CI

2 Findings during design
========================

The following faults were found while the specification and the RTL were
written, or by a second reading of the plan. Each is fixed in the
specification and covered as listed.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - A reg_clk reset during a commit that waits for its frame boundary
       cleared the pending copy under the ls_clk side, which then loaded a
       cleared or mixed configuration into the live link.
     - high
     - A reg_clk reset does not abandon an access that has reached the
       ls_clk side. The pending copy is held until the access ends and is
       cleared after it, and the port acknowledges nothing until then.
     - ``reg_reset``
   * - DR-13
     - An ls_clk reset during a waiting access left the ls_clk side waiting
       for the request to fall and the reg_clk side waiting for the
       acknowledge, so the port hung.
     - high
     - The reg_clk side sees the ls_clk reset, drops its request and issues
       the access again once the ls_clk side is out of reset.
     - ``registers``, ``ls_reset``
   * - DR-14
     - Stuffing and data could not be told apart by the sink, since pixels
       and packets use every byte value.
     - high
     - Each slot's data flag travels with it and is sent in the sync
       header, one bit for each slot at every lane count.
     - every run (sync headers decoded)
   * - DR-15
     - At four lanes a frame boundary can fall inside an advance, where a
       table change has no defined owner for the slots around it.
     - high
     - A commit is applied only on an advance edge whose first slot position
       is frame slot 0, at most three frames later.
     - ``commits``
   * - DR-16
     - A disp_clk reset emptied the readers but left the allocator's byte
       counts, so it granted slots from an empty reader.
     - high
     - The reader and the allocator's count of a source take the source's
       FIFO reset on the same advance edge.
     - ``disp_reset``
   * - DR-17
     - The plan gave every crossbar output byte 88 candidates. In link order
       output byte 4j + b can only take byte 4m + b (m at most j) of a
       window, so at most 19 candidates are reachable.
     - low
     - The crossbar selects among the reachable candidates and the lane
       mapping follows the RS encoders. The block is smaller than the
       plan's estimate as a result.
     - every run at one, two and four lanes; synthesis cell count
   * - DR-18
     - A sync header sent ahead of its block needs the data flags of the
       three advances that follow.
     - medium
     - The framer takes them from the tags of stages R, X2 and X1, so no
       latency is added.
     - every run (sync headers decoded)
   * - DR-19
     - The plan's two full macro columns need 162.4 um of core height, but
       the synthesized area at 48% starting utilization and an aspect of
       1.5 gives a core about 148 um tall (run ci-flow-base).
     - high
     - Each stream's two macros sit side by side across the shared channel,
       four rows from stream 0 in the north, and the packet macro sits at
       the south end just east of the columns, facing crossbar stage 1.
     - floorplan check in CI

3 Mutant check
==============

The sign-off mutant check leaves one survivor, bit 1 of the control bytes
of slot position 3 of an advance stuck at 0 (``control_bytes[97]`` in
``slot_allocator``), and it is equivalent to the design. The header of
frame f after a restart sits at link slot position 64f + 2 floor(64f / 125),
which is always even, so it falls at position 0 or 2 of its advance at four
lanes and at position 0 at one or two lanes, and ``header_at[3]`` is never
set. The lookahead that can be loaded in the one advance between a
lane-count change and the data-path reset mixes the new lane count with the
old position, but that reset clears ``header_at`` at the edge that would take
its header flags, so the control bytes of position 3 are zero in every
reachable state.

4 Review of the clock structure change
======================================

Clock closure changed the structure of section 5.3 in two ways: every cell
of the three clock trees is taken in LVT, and the inferred gates drive their
flip-flops without a tree of their own, cloned per cluster of at most 30 um
half perimeter. The change was tried on run clock-clone and then, before it
was committed to the flow, reviewed against the specification and the
change alone. The findings, their fixes and the checks that cover them are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - Any clock gate outside the regional ones was treated as an inferred
       gate, so a weak gate from synthesis would drive its flip-flops
       without a buffer, which is the fault of DR-7.
     - high
     - Only ICGx8DC may stand below a regional gate. Any other cell, or a
       gate that drives nothing, stops the tree step with an error.
     - tree step; slew and capacitance in sign-off (electrical)
   * - CR-2
     - A moved or cloned gate sees its enable later, and its clock one gate
       delay ahead of its flip-flops.
     - high
     - None needed. The worst clock-gating setup slack of the inferred
       gates at SS rose from 138 ps to 229 ps, and that of the regional
       gates from 410 ps to 503 ps (extracted, run layout-base against
       run clock-clone).
     - sign-off slack, clock-gating checks at every corner
   * - CR-3
     - Flip-flops behind an inferred gate arrive one gate delay after those
       on the regional tree. Cell delay matched against wire delay holds at
       one corner only, which can break hold at FF.
     - high
     - The balance pads the direct flip-flops with LVT buffers, the same
       cells as the tree, and hold is judged at FF on the extracted layout
       with the repair on the routed block behind it.
     - clock report at SS and FF; sign-off slack, hold at FF
   * - CR-4
     - The SRAM read clocks sit on the regional trees while their address
       flip-flops may sit behind inferred gates, which moves the 30 ps
       lead of the skew budget.
     - medium
     - None needed. Setup and hold into the macros are met at every corner
       with the 10% derate of their typical-only views.
     - sign-off slack (marked as estimates)
   * - CR-5
     - A clone copies the net on the original's SE pin. A gate whose SE is
       not on scan_en would stop shifting whenever its enable is low, and
       chain neighbours behind different copies add shift skew.
     - medium
     - Every clock gate's SE joins scan_en at the scan swap, before the
       clones are made. Chains follow clock nets, so a hop between two
       copies of one gate is rare, and shift hold is repaired in shift mode.
     - scan-shift simulation through all 16 chains; sign-off slack in
       shift mode
   * - CR-6
     - The clones have no counterpart in the synthesized netlist.
     - medium
     - None needed. Equivalence and crossings are judged on the final
       netlist.
     - sign-off equiv and crossings
   * - CR-7
     - Bisection by count can leave one flip-flop behind a full gate, an
       empty gate would divide by zero, and clones are dropped on top of
       placed cells.
     - low
     - A gate with no load stops the step. A small group is legal. Clones
       are legalized with the tree's buffers.
     - placement check of the tree step and sign-off placement
   * - CR-8
     - 69 more gates toggle every cycle, and the tree leaks at LVT rates.
     - low
     - None needed. Power and static drop are judged on the workload.
     - sign-off power and ir
   * - CR-9
     - The sentences of section 5.3 on the budget, on the inferred gates'
       nets and on the skew budget no longer held.
     - low
     - Section 5.3 rewritten with the new structure and budget.
     - this document

5 Review of the release 1.2 changes
===================================

Release 1.2 removes five flip-flops whose data never changes, the gate that
their removal left always open, 690 tie cells and the hold pads that
routing made unneeded, and places the pins from the released list. The
changes were reviewed against the specification and the changes alone
before the release run. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RC-1
     - With its enable register gone, the gear gate of lane 0 has its
       enable tied high. In shift mode, where the test enable is held at
       1 as well, OpenROAD's timer passes no clock through such a gate:
       the constraint check after the first placement of run r12a found
       76 endpoints of the lane 0 gearbox unconstrained.
     - high
     - The gate is removed. Lane 0's gearbox and PHY output register
       hang on the free-running ls_clk branch, which the balance matches
       to the gated regions.
     - constraint check after placement, both modes; sign-off slack and
       clocks
   * - RC-2
     - The lane 0 gearbox adds 56 flip-flops to the free-running ones,
       which section 5.3 of the specification holds under 15% of the
       ls_clk flip-flops.
     - low
     - None needed. The gated share stays over 85% (clock report).
     - clock report; sign-off clocks
   * - RC-3
     - The rank and count of slot position 1 keep one bit. A value of 2
       would give position 1 a wrong crossbar index.
     - medium
     - None needed. Only position 0 precedes position 1 in an advance,
       so both values are 0 or 1. The index of position 0 is always 0
       for the same reason.
     - bench on RTL and netlist; sign-off equivalence of the placed
       netlist with the RTL
   * - RC-4
     - One tie-high cell holds all 64 write-mask pins of a macro (320 fF
       of pin load over 9.1 um of its pin edge). A fault on that net
       would disable every write to the macro.
     - medium
     - None needed. The cell has no capacitance or fanout limit, the net
       stays on the macro's own pin edge, and the mask pins are static.
       The join is made on the routed block, since the flow's repairs
       give each tied macro pin a cell of its own.
     - sign-off DRC, LVS and electrical; bench on the netlist
   * - RC-5
     - A port missing from the released pin list, or a list line that
       names no port, would leave a pin to the pin placer or place a pin
       that the netlist lacks.
     - high
     - The floorplan stops with an error in either case.
     - pin check after placement and on the final layout
   * - RC-6
     - A hold pad is judged removable on routed wires, but the nets it
       joined are routed again, and another pad of its path may go in
       the same round.
     - medium
     - A pad goes only with 5 ps beyond the repair's margin, its
       neighbours wait for the next round, and the repair that follows
       pads again any end that falls short.
     - ECO slack after routing; sign-off hold in both modes at every
       corner
   * - RC-7
     - The abstract now obstructs every layer in use over the whole die,
       but M7 in the band and M8 and M9 between the grid's straps. A top
       that had routed through gaps of release 1.1's abstract would
       collide with the block.
     - low
     - None needed. The integration notes leave the top only the band,
       and every obstruction of release 1.1 lies inside the new ones
       (abstract comparison).
     - ``make compare-lef`` against release 1.1

6 Release 1.6 bench changes
===========================

Release 1.6 closes two holes of the testbench: the words inside a flush
window went unchecked, and stream 1's FIFO depth was not checked. The
rule that the bench now applies is the specification's, section 3.4 for
the words across a flush and section 4.5 for the depths. The changes
add 281 lines to tb/ and change or remove none (``git diff 99fec04 --
tb/``), so every check of release 1.5 stays as it was. The table below
names each new check, the fault case of sign-off that plants a bad input
for it, and the run that the fault must fail. Each fault was first run on
a local build of the bench with sign-off's compile options, where it
failed its run with the new check's message; run signoff-1.6 repeated
them for both blocks.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - New check
     - Fault case (``[[fault]]``)
     - Must fail
   * - Old words carried after a flush's event continue the old words in
       order, and the first new word carried is exactly the first word
       taken after ``ready`` returned (model class ``WordOrder``)
     - ``flush_window_word_twice``: the check sees the third old group
       after a disp_rst_n fall twice; ``flush_window_word_corrupted``:
       one bit of the fourth inverted; ``flush_window_words_swapped``:
       the fourth and fifth in swapped order
     - run ``disp_reset``, each
   * - The last old group starts on the PHY within 26, 4 and 1 ls_clk
       cycles of a disp_rst_n fall, an ls_rst_n fall and a restart's
       applying edge
     - ``flush_bound_one_cycle_short``: the bench's ls_rst_n bound set to
       3 cycles, one under the specification's
     - run ``ls_reset``
   * - ``ready`` is 0 at 5.75 ns after a restart's applying edge on every
       port
     - ``ready_falls_one_cycle_late``: in the RTL, each stream FIFO's
       ready falls one disp_clk edge after its write side enters reset
     - run ``registers``, where no check of release 1.5 fails on it
   * - Ready falls at exactly 132 words taken on each stream port and 68
       on the packet port with no grants; stream 1 fills last, once empty
       again, to exactly 132
     - ``stream1_fifo_one_word_shallower``: in the RTL, stream 1's FIFO
       holds 127 words
     - run ``fifo``
   * - The runs built around flushes (``disp_reset``, ``ls_reset``,
       ``lanes``, ``commits``) judge words across them: old words carried
       after an event and each source's first new word, in minimum counts
     - none: a bench that judged no flush would fail these counts in
       every such run
     - does not apply

The first three fault cases feed the order check a wrong view of what the
link carries rather than plant a defect in the RTL: they show that the
check fails on such a word, not that some RTL defect makes one. No RTL
defect that carries a word twice, changed or swapped inside the window was
built. The last two plant RTL defects; the late ready also lets the ``ls_reset`` run's port take a word
that the flush drops, which the order check reports as a new word that
never arrived.

7 Release 1.7 proof and flush checks
====================================

7.1 Macro access proof
----------------------

Since release 1.4 each macro takes its write and read clocks through a
clock gate opened by its own enable. Release 1.7 proves the following
statement for both blocks:

    For every input sequence from any power-up, with ``scan_en`` held at
    0, the block gives the outputs of release 1.3 (commit ac2a47c), and
    each of the nine macros gets, in the same ls_clk or disp_clk tick as
    in release 1.3, a write with the same address, data and mask and a
    read with the same address.

Release 1.4 also changed one other thing: the write word of each FIFO is
staged only when it is accepted, where release 1.3 loaded it on every
edge with ``ready`` high. The staged word therefore differs between the
releases while no write is staged, and the statement holds at the macro
pins, where the write data counts only with the write enable. No other
RTL differs (``git diff ac2a47c 201dff9 -- rtl``: the two FIFO modules and
the test enable of their gates in ``dptx``). ``make macro-proof`` proves
the statement in two steps through the staged version, release 1.3 with
the staging change alone (``git diff 2112041 2a715af``).

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Step
     - Designs
     - Method
   * - Staged write word
     - ``stream_fifo`` and ``packet_fifo`` of release 1.3 against the
       staged version
     - property proof (SBY, PDR) of a miter with the macros cut out and
       their read data shared: outputs, registers and macro pins equal at
       every step, the write data while the write enable is high and the
       staged word while it is valid, with the three clocks free
   * - Gated macros, RTL
     - staged version against this release's RTL, in both directions,
       each through its synthesis
     - equivalence check, mode replace, with the macros replaced by an
       access model
   * - Gated macros, netlist
     - staged version against the flow's synthesized netlist
       (``files.synth`` of both blocks' sign-off), with its macro cells
       resolved to the access model
     - the same check, guided by the stages that the flow's synthesis
       wrote
   * - Gated macros, layout
     - the final netlist of ``dptx`` and of ``dptx_south`` against
       ``files.synth``
     - sign-off's equiv, in the same ``make signoff``

The two versions of the first step differ in these two modules alone, so
equal outputs and equal macro accesses of each module, for any read data,
give equal outputs and accesses of the block. The access model
(tests/cases/macro_access_model.v) takes each macro's place in both
designs. It keeps the last write and the last read with a mark that
toggles on each access, and drives them into a box whose pins are
compared at every tick. A read returns the word of a second box, which
can be any value but is the same in both designs. The proof relies on
the following from the macro's own view, the simulation model that
sign-off uses (models/fakeregfile_128x64.v and fakeregfile_64x64.v):

* a write happens only at a rising ``wclk`` edge with ``wen_in`` high,
  which the kit's Liberty also states (``memory_write`` clocked on
  ``wclk``);
* the read data changes only at a rising ``rclk`` edge with ``ren_in``
  high and holds otherwise. The kit's Liberty names only the address and
  the rising-edge arc of the read, not the enable, and the kit's Verilog
  model of that name has one port with other pins and drives its output
  unknown on an edge without its enable, so it does not describe this
  two-port view. The hold rests on the project's model alone;
* an edge without an enable changes nothing else, and the mask is tied
  high in both releases.

The keys that let something off are the matched power-up of mode
replace, ``scan_en`` held at 0 (shift mode, in which every gate is open,
is not compared) and no check of glitches on clocks and resets (Tools,
section Macro access proof). Release 1.7's final legs also dropped the
decap and filler cells of the final netlist, which have no output; the
netlist leg of release 1.8 reads a netlist that has none. The first step assumes the
registers of both versions equal at the start, the staged word only while
valid, which is the matched power-up of the other steps.

Each step has a fault case that must fail. A stream FIFO's write gate
shut on one disp_clk edge in eight
(tests/cases/macro_gate_misses_write_fault.patch), synthesized by the
flow's own synthesis script with the flow's settings, must end its leg
NOT-EQUIVALENT with a difference at a macro's record; the back-to-back
word left unstaged (tests/cases/staging_back_to_back_fault.patch) must
fail the property proof at the macro's write data.

The claim on the final netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 compared the staged version with each final netlist
directly. That search had no usable hints, and on the same inputs it
sometimes found no relation after up to 29 min, so its verdict could
change from run to run. Release 1.8 makes the claim through a chain
instead, the first of the three ways considered that holds:

1. The netlist leg proves the staged version equal to ``files.synth``,
   the netlist of the flow's synthesis, whose stages guide its search.
   The stages instantiate the macro cells, so each is given the access
   model's netlist and boxes; a leg whose stages the checker could not
   read fails (Tools, section Macro access proof).
2. Sign-off's equiv, which every sign-off run makes, proves each final
   netlist equal to ``files.synth`` register by register from matching
   start states, with ``scan_en`` held at 0. It fails on any point it
   cannot decide, and it proves clock gates as enables.

The chain relies on these items of equiv. Their figures come from run
signoff-1.8:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Item
     - What the chain takes from it
   * - ports
     - the same port bits in both netlists
   * - outputs
     - 122 of 122 outputs equal (the scan outputs are not compared)
   * - registers
     - every register's next state equal, so matching states stay
       matched at every tick
   * - clocks
     - every register's clock source and edge equal
   * - resets
     - every register's resets and sets equal
   * - macros
     - 1,312 of 1,312 macro inputs equal. That is every input pin of the
       nine macros (eight of 146 pins and one of 144), the clock and
       enable pins included, so each macro gets the same write and read
       requests at every tick as in ``files.synth``

A macro's outputs depend only on its inputs, so equal macro inputs give
equal read data, and the access claim of the netlist leg carries over to
the final netlist. Equiv judges neither glitches nor power-up state. The
netlist leg does not judge glitches either (``control_rule`` off). For
power-up, each of the 6,079 flip-flops and 150 clock gates of
``files.synth`` keeps its instance name in both final netlists (run
signoff-1.8's build), so a power-up of a final netlist gives each of them
the state of a power-up of ``files.synth``, which mode replace covers.
The final netlists add spare flip-flops, which drive nothing (56 in
``dptx``, 50 in ``dptx_south``), and cloned clock gates, which equiv
proves as enables (76 and 82). A cloned gate's latch can power up
unlike its original's, which neither check judges. The latch follows its
enable while the clock is low, so the two can differ only before the
first low phase of their clock. The claim on the final netlist therefore holds
when the netlist leg passes and sign-off's equiv passes in the same run
on the same ``files.synth``. The proof's summary prints that netlist's
SHA-256, and sign-off's report lists the same digest among its inputs.

A kept certificate, the second way, would need a committed copy of the
final leg's certificate, written by the search that was not repeatable.
The third way, finding why that search stalled, came with the chain:
every search that changed its verdict between runs, release 1.7's final
leg and the first netlist legs of release 1.8, ran without usable
stages, and with the stages read each leg gave the same verdict in five
runs for each block (record signoff-1.8).

7.2 Exact flush bounds and the spread
-------------------------------------

The bound on the last old word after a disp_rst_n fall is now the exact
worst case of the RTL, 18 ls_clk cycles (specification, section 3.4),
where release 1.6 derived 26 with margin and reached 16. It is reached
only when the last disp_clk edge before the fall lies more than 0.25 ns
into the fall's ls_clk cycle and the last grant meets the worst phase of
the advance pattern, which the old stimulus never gave. The ls_rst_n
bound (4) and the restart bound (1) were derived again and stand. The
spread of section 4.5 is exact too: at the edge that takes the last word
before ``ready`` falls, the words taken less the words read out of the
FIFO lie from 125 to 128 for a stream and from 61 to 64 for packets,
where release 1.6 gave up to 4 free words. The bench changes are
additions, apart from the bound lowered from 26 to 18 (``git diff 201dff9
-- tb/``), and the runs stay at 12. The table below names each new check,
its fault case and the run that the fault must fail.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - New check
     - Fault case (``[[fault]]``)
     - Must fail
   * - The last old group starts on the PHY within 18 cycles of a
       disp_rst_n fall, and ``disp_reset`` reaches 18: 99 more falls,
       each just after a disp_clk edge, step through the 165 phases of
       the two clocks and the advance pattern
     - ``disp_flush_request_one_cycle_late``: in the RTL, the ls_clk side
       of each stream FIFO sees the write request one cycle late, so an
       old word arrives 19 cycles after the fall
     - run ``disp_reset``
   * - The ls_rst_n bound of 4 cycles, against a defect in the design
       rather than the bench
     - ``ls_flush_phy_clear_one_cycle_late``: each lane's PHY register
       clears one edge after the data-path reset
     - run ``ls_reset``
   * - At every fall of ``ready`` away from a flush, the words taken less
       the words read out lie in the band; the reads are found from the
       grants that the link shows, through the reader's timing
     - ``packet_fifo_one_word_shallower``: the packet FIFO holds 63
       words; ``read_pointer_seen_one_edge_late``: the write side of each
       stream FIFO sees the read pointer one edge late, which the counts
       with no grants cannot see
     - runs ``packets`` and ``fifo``
   * - The ``fifo`` run reaches both ends of the band for all five FIFOs,
       each full and busy, first read densely, then sparsely
     - none: a bench that missed an end would fail this count
     - does not apply

7.3 RTL defects across a flush
------------------------------

The three fault cases of section 6 that feed the order check a wrong view
stay. Three RTL defects now test the check's reach into the design. Each
sits where a designer could plausibly put it, and each acts across a
flush only:

* ``flush_rtl_word_twice``: the allocator's slot count no longer masks
  itself with the source reset. The count is a register that the source
  reset clears one advance edge late, so trusting that clear and dropping
  the combinational term leaves one grant in the first cycle of a
  disp_rst_n flush, after the reader has gone back to offset 0, and the
  old groups at the head of its word go out twice. It fails ``disp_reset``
  and the three ``mixed`` runs.
* ``flush_rtl_word_corrupted``: the stream reader forces its window to zero
  while its source is in reset, a plausible way to keep unknowns off the
  crossbar, since the reader's word queue has no reset. The crossbar
  samples the last grant before the flush in the first reset cycle, so
  those old groups come out as zeros, which changes every bit that was 1
  rather than a single bit. No realistic flush-only path that flips one
  bit ahead of the RS encoder was found. It fails ``disp_reset`` and the ``mixed``
  runs.
* ``flush_rtl_words_swapped``: each stream FIFO clears its write pointers
  on the disp_clk side's own reset request instead of ``write_in_reset``,
  so after an ls_rst_n flush or a restart the read side starts again at
  address 0 while the write side keeps its count, and old words at the
  low addresses go out ahead of older ones above them. Runs of old words
  trade places rather than two single words: in this RTL every old word
  carried after a disp_rst_n fall was granted before the source reset, and
  across an ls_rst_n fall or a restart only gearbox and PHY bits are in
  flight, so no realistic slip that transposes exactly two old words was
  found. It fails eight runs, ``lanes`` first at a restart.

Release 1.8 adds two defects that are exactly as narrow as the rule's
words: one bit of one old group inverted, and two adjacent old groups
exchanged. A 4-byte group is the unit in which the link carries a source,
and the word order check judges each one. Both act where any flush-only
defect on old data has to act in this RTL. From the crossbar to the PHY
nothing takes the disp_rst_n flush, and across an ls_rst_n fall or a
restart the old bits drain through an unchanged pipeline. A source reset
meets old data in one place only: the reader's window, which the crossbar
samples for the last grant in the first cycle of the reset, while the
reader, the read pointer and the allocator's count clear on the same edge.
No XOR or parity sits ahead of the RS encoder, and the reader's queue
only shifts and the FIFO pointers only count up. No realistic slip there
inverts one bit or exchanges exactly two groups, so both defects are
placed at the window by hand. They show that the check sees a single
changed bit and a single exchange at the one place where a flush can
reach old data, not that a likely design error does this:

* ``flush_rtl_bit_inverted``: the stream reader inverts bit 0 of its
  window's first slot while its source is in reset, so the first old
  group of the last grant before a disp_rst_n flush goes out with that
  bit changed. It fails ``disp_reset`` and the three ``mixed`` runs.
* ``flush_rtl_groups_transposed``: the stream reader exchanges the first
  two slots of its window while its source is in reset and the last grant
  took at least two of them, so the first two old groups of that grant
  trade places and nothing else changes. It fails ``disp_reset`` and
  ``mixed`` seed 3. In seeds 1 and 2 no source had two slots in its last
  grant before a flush. At most four groups of a source are in that
  window, so two whole 16-byte port words cannot trade places there.

The two cases act in the stream readers and at disp_rst_n flushes only;
the packet reader, ls_rst_n flushes and restarts have no such case.

The word order check gives the first error in 21 of the 22 failing runs;
in the other, ``mixed`` seed 3 under ``flush_rtl_words_swapped``, the check
that ``ready`` returns after ls_rst_n fires first. The figures come from
local builds of the bench with sign-off's compile options. Run
signoff-1.8 repeated every fault case for both blocks.
