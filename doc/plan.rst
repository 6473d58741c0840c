.. ======================================================================
.. plan.rst
.. Specification of the aquamarine-dptx transmitter
.. ======================================================================

==========================================
aquamarine-dptx main-link transmitter
==========================================

1 Design
========

aquamarine-dptx is the DisplayPort 2.1 128b/132b main-link transmitter of a
GPU display engine. The display engine top places four copies of it as a flat
hard block, one for each output connector. Four display streams and one
secondary packet stream enter on the west edge on disp_clk. Each lands in a
two-clock SRAM FIFO. A slot allocator and a byte crossbar place the streams
into a 64-slot multi-stream transport frame, two interleaved RS(254,250)
encoders insert parity, and each lane scrambles, frames and gears its bytes
down to one 20-bit PHY word in every ls_clk cycle on the east edge. A
request and acknowledge register port on reg_clk loads the slot table, the
stream rates and the lane count.

The block is one level. Its top module and its sign-off name are both
``dptx``. It is built in ASAP7 and closed at an ls_clk of 1.0 GHz, the
UHBR20 lane rate divided by 20.

The sizing parameter is ``SLOTS_PER_ADVANCE`` (S). One advance of the front
data path carries S slots of 4 bytes at four lanes. S = 4 is the only value
from 3 to 6 at which one, two and four lanes all carry whole slots, so the
RTL accepts only S = 4 and stops at elaboration otherwise.

1.1 Terms
---------

The following terms are used throughout.

=====================  =========================================================
Term                   Meaning
=====================  =========================================================
advance                an ls_clk cycle in which the front data path moves
advance edge           the ls_clk rising edge that ends an advance
L                      the active lane count, 1, 2 or 4
slot                   4 consecutive bytes of the link byte stream
slot position          the place of a slot in the link byte stream
frame slot             a slot position that is not a parity position
source                 stream 0 to 3 or the packet channel
data slot              a frame slot that carries 4 bytes of a source
data flag              1 for a data slot, 0 for every other slot position
=====================  =========================================================

2 Link format
=============

2.1 Advances and lanes
----------------------

Every advance carries L consecutive slot positions, that is 4L link bytes.
Link byte k of an advance (k = 0 to 4L-1) is byte k mod 4 of slot position
k div 4 of the advance. It goes to lane k mod L as lane byte k div L. Every
active lane therefore receives exactly 4 lane bytes (32 bits) in each
advance, whatever L is, and lanes L to 3 are stopped.

The table below shows where the bytes of slot position j (byte b) go.

=====  =====================  ==========================
L      Lane of slot byte b    Lane byte of slot byte b
=====  =====================  ==========================
1      0                      b
2      b mod 2                2j + b div 2
4      b                      j
=====  =====================  ==========================

2.2 FEC blocks and parity
-------------------------

Slot positions are grouped into FEC blocks of 127. Positions 0 to 124 of a
block are frame slots and positions 125 and 126 carry parity. A block holds
508 link bytes, numbered 0 to 507 in link order. Encoder A takes the even
bytes and encoder B the odd bytes, so each codeword has 250 data bytes and 4
parity bytes. Since a slot holds 4 bytes, encoder A takes slot bytes 0 and 2
and encoder B slot bytes 1 and 3 of every slot.

The code is RS(254,250) over GF(2^8) with the field polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and generator

    g(x) = (x + a^0)(x + a^1)(x + a^2)(x + a^3)
         = x^4 + 0x0F x^3 + 0x36 x^2 + 0x78 x + 0x40

where a = 0x02. The encoder is systematic. Data bytes enter in link order
into a four-byte register r3 r2 r1 r0, cleared at the start of the block.
For each data byte d, with f = d XOR r3:

    r3 = r2 XOR 0x0F*f,  r2 = r1 XOR 0x36*f,  r1 = r0 XOR 0x78*f,  r0 = 0x40*f

After the 250th data byte the parity bytes are sent in the order r3, r2, r1,
r0. Parity position 125 holds A.r3, B.r3, A.r2, B.r2 and position 126 holds
A.r1, B.r1, A.r0, B.r0, in slot byte order. The register is cleared before
the next block. The check value for a codeword whose data bytes are 0, 1, 2,
..., 249 is r3 r2 r1 r0 = 0x70 0xEE 0x33 0xAC, and for 250 bytes of 0xA5 it
is 0x8A 0x40 0xE5 0x2F.

2.3 Transport frame
-------------------

Frame slots are grouped into transport frames of 64. Frame slot 0 is the
frame header, and frame slots 1 to 63 follow the slot table. Frames and FEC
blocks are independent: frame slot counting skips the two parity positions
of each block.

The frame header carries these four bytes.

==========  =============================================================
Slot byte   Content
==========  =============================================================
0           frame sequence number, 0 for the first frame after a restart
1           timestamp bits 7:0
2           timestamp bits 15:8
3           timestamp bits 23:16
==========  =============================================================

The timestamp is the value of the free-running ls_clk cycle counter in the
advance in which the allocator grants the header slot (stage G in section
4). The counter holds n - 1 in the cycle that follows the n-th ls_clk rising
edge after ls_rst_n was first sampled high (n >= 1), modulo 2^24. It is
cleared by ls_rst_n alone, so a link restart does not disturb it.

2.4 Slot table and grants
-------------------------

Each slot table entry is 3 bits. Entries 0 to 3 name streams 0 to 3, entry 4
names the packet channel, and entries 5 to 7 leave the slot unallocated.
Entry 0 of the table belongs to the header and is not stored. The reset
value of every entry is 7.

Every stream has a rate made of a whole part W (0 to 63) and a 16-bit
fraction F, and a 16-bit rate accumulator. At the header of every frame the
accumulator adds F, and the stream is granted G = W + c slots for the frame,
where c is the carry out of that addition. The accumulators are cleared when
the data path restarts and are not changed by a commit.

Each frame slot s from 1 to 63 is then filled in order, as follows, where e
is table entry s.

* e names stream i and fewer than G(i) slots of stream i have been granted
  in this frame. The slot is granted. If stream i holds at least 4 bytes, it
  is a data slot with the next 4 bytes of the stream. Otherwise it carries
  stuffing and counts one underrun of stream i.
* e names stream i and G(i) slots have been granted. The slot carries
  stuffing and is not counted.
* e names the packet channel. If the packet channel holds at least 4 bytes,
  it is a data slot with the next 4 packet bytes. Otherwise it carries
  stuffing and is not counted.
* e is 5, 6 or 7. The slot carries stuffing.

Stuffing is 4 bytes of 0x00. A source "holds" the bytes written into its
FIFO before the slot's grant that have not yet been sent, counted exactly:
bytes landed in its reader or in flight from the macros, less the bytes of
grants not yet taken from the reader. A source whose FIFO is full is
therefore never short of bytes. Seen at the ports, a granted stream slot or
a packet slot carries data whenever its source has bytes not yet sent of a
word that was taken at its port at least one disp_clk plus ten ls_clk cycles
before the advance edge that grants the slot, and no flush has come between.
A word taken later can miss that grant. A stream's bytes are sent in the
order written: byte k of a 16-byte stream word is ``streamN_data[8k+7:8k]``,
and byte k of an 8-byte packet word is ``packet_data[8k+7:8k]``.

The packet reader delivers at most 8 bytes for each advance. The slot table
may therefore give the packet channel at most 2 of any 4 consecutive frame
slots, counted cyclically across the frame end with frame slot 0 counted as
a non-packet slot. A commit whose table breaks this rule is refused.

2.5 Lane blocks and sync headers
--------------------------------

Each active lane groups its lane bytes into lane blocks of 16 bytes, that is
4 advances, and sends a 4-bit sync header ahead of every block. Block
boundaries are independent of frames and FEC blocks. Bit a of the header of
lane l (a = 0 to 3) is the data flag of slot position l of advance a of the
block. The receiver thereby tells data from stuffing, since pixels and
packets may use every byte value.

The sync header is not scrambled. The 32 data bits of each advance are
scrambled by an additive scrambler with the polynomial
x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1. Its state s[22:0] is loaded with the
lane's seed when the data path restarts and steps once for each data bit.
For each data bit d, in sending order:

    out = d XOR s[22]
    s   = {s[21:0], s[22] XOR s[20] XOR s[15] XOR s[7] XOR s[4] XOR s[1]}

The seeds are listed below with the first 32 scrambler bits (s[22] of each
step, first step in bit 0) as a check value.

======  ==========  =================
Lane    Seed        First 32 bits
======  ==========  =================
0       0x1DBFBC    0x2E1EFEDC
1       0x0607BB    0xC6EEF030
2       0x1EC760    0xE70371BC
3       0x18C0DB    0x21ED818C
======  ==========  =================

2.6 PHY words
-------------

Each lane sends a bit stream. A lane block is sent as header bits 0 to 3,
then lane bytes 0 to 15, each byte from bit 0 to bit 7. ``phyN_word[i]`` in
cycle t is bit 20t + i of lane N's stream, so bit 0 is sent first. A lane
that is stopped sends zeros.

The front data path advances on exactly 20 of every 33 cycles in steady
state, with gaps of one or two cycles. Each lane then receives 660 bits in 33
cycles, five blocks of 132 bits, and sends 660. The coded rate of the link,
RS parity included, is 16 bytes x 20/33 x 8 bits x 1 GHz = 77.58 Gb/s at four
lanes, which is the UHBR20 rate of 80 Gb/s x 128/132.

2.7 Start of the link
---------------------

The data path restarts after an ls_clk reset and after a commit that changes
the lane count. Every lane then starts at the same bit with a new lane block
and a fresh scrambler seed, the allocator starts a new FEC block and a new
frame with sequence number 0, and the first lane block carries the first
advance of the allocator. Before that block every lane sends zeros. The first
block starts at most 32 cycles after ls_rst_n is first sampled high, or after
the advance edge that applies a lane-count change.

Bit N of ``phy_lane_active`` rises ten ls_clk edges before the edge that
loads the first bits of lane N's first lane block into ``phyN_word``. It is
0 from the fourth ls_clk edge after ls_rst_n falls, and from the first
ls_clk edge after the advance edge that applies a lane-count change.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The SDC names the clocks as in the table below. The first three are also the
names of their ports.

==========  ==========  ============================  ===================  =======
Clock       Period      Source                        Uncertainty h / s    Mode
==========  ==========  ============================  ===================  =======
ls_clk      1.000 ns    PHY transmit PLL, east edge   10 ps / 30 ps        func
disp_clk    1.250 ns    display engine, west edge     25 ps / 25 ps        func
reg_clk     4.000 ns    register clock, west edge     100 ps / 100 ps      func
scan_clk    10.00 ns    tester, on all three ports    set by the project   shift
==========  ==========  ============================  ===================  =======

The three functional clocks are asynchronous to each other. ls_clk runs at
1.0 GHz whenever reg_clk runs. disp_clk and reg_clk may run slower than the
table gives, and disp_clk may stop between edges. A word taken at the last
disp_clk edge before a stop reaches its FIFO at the next edge. Every figure
for a crossing, in cycles or in ns, holds at the periods of this table
while the clocks of that crossing run.

3.2 Modes
---------

In ``func`` scan_en is 0. In ``shift`` the chip's clock controller drives the
scan clock into ls_clk, disp_clk and reg_clk, and scan_en is 1, which holds
every clock gate open through its test-enable pin. The block has no internal
clock multiplexer. Timing is signed off at SS (0.63 V, 100 C) for setup and
at SS and FF for hold, with 5% OCV on cells and nets. The SRAM views are
typical only, so they carry a 10% derate, and every figure that rests on
them is an estimate.

3.3 Resets
----------

Each clock has its own asynchronous, active-low reset input, which is
synchronized into its domain. At power-up all three resets are asserted
together for at least three reg_clk cycles while every clock runs. Every
later reset pulse is also at least three reg_clk cycles (12 ns) wide.
Registers reset synchronously, since ASAP7's scan flip-flops have no
asynchronous reset, and every clock gate is open while its registers are in
reset. No port accepts a transfer while the logic behind it is in reset.

The table below gives the effect of each reset asserted alone.

===========  ==================================================================
Reset        Effect
===========  ==================================================================
ls_rst_n     Restarts the data path (section 2.7), clears the active
             configuration, the cycle counter and the status counters, and
             flushes all five FIFOs. The stream and packet ports show
             not-ready until both sides of their FIFO are out of reset
             (interface description, section 2). The lanes then send header
             frames filled with stuffing, at four lanes, until a commit
             loads a configuration. A register access that was waiting for
             the ls_clk side is issued again after the reset and completes
             normally.
disp_rst_n   Resets all five FIFOs, their readers and the allocator's byte
             counts of all five sources. The ports show not-ready until both
             sides of the FIFO are out of reset (interface description,
             section 2). The link keeps running.
             Slots of a source whose FIFO is in reset carry stuffing, and
             granted ones count as underruns. Bytes held in the FIFOs are
             lost, and each stream resumes with the first word written after
             the reset.
reg_rst_n    Clears the pending configuration and COMMIT_STATUS. The active
             configuration is kept. A register access that is under way on
             the ls_clk side completes first without being acknowledged, a
             commit among them taking full effect, and the pending copy is
             cleared after it (section 4.7). The port acknowledges nothing
             until then.
===========  ==================================================================

Inside the ls_clk domain the free-running reset (two-flop synchronizer of
ls_rst_n) resets advance control, the cycle counter, the register port's
ls_clk side and the active lane count. The data-path reset is asserted with
it and during a lane-count restart, and is held for at least 3 cycles after
the free-running reset ends, so that the registers behind every regional
gate see their reset edge while the gate is forced open.

A FIFO is reset as a whole when either of its sides is in reset, reader and
prefetch included. The ls_clk side of each FIFO, the reader and the
allocator's byte count of that source take the reset on the same advance
edge. The stream word in flight through crossbar stage 1 at that edge is
still sent, and the source has no bytes from the next grant on.

3.4 Words across a flush
------------------------

A flush is what a disp_rst_n pulse, an ls_rst_n pulse or a lane-count
restart (section 4.6) does to the five FIFOs. Its event is the fall of the
reset input, or for a restart the advance edge that applies the commit,
one ls_clk cycle before ``phy_lane_active`` falls. For each source the
flush splits the words taken at the port into old words, taken before the
port's ``ready`` fell for the flush, and new words, taken after ``ready``
rose again. No word is taken in between, since ``ready`` stays 0 until both
sides of the FIFO are out of reset. Which words reach the PHY follows:

* Certainly arrive: every old word that the link carried before the event,
  and every new word, in order, its first 4-byte group directly after the
  last old group carried.
* Certainly lost: every old word that has not started on the PHY by the
  flush's bound in the table below.
* In between: the old words that the link carries after the event continue
  the old words in order. No word is carried twice, changed or out of
  order, and the old words carried are a prefix of the old words, cut at a
  4-byte boundary. That prefix is an in-order subsequence with no gap, so
  every old word after the first one lost is lost too.

The bounds come from the synchronizer and register depths of the RTL.
Edges are counted from the event; a PHY cycle is the cycle in which the
PHY output register holds the word, counted from the cycle in which the
event falls.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Event
     - ``ready`` certainly 0
     - last old group starts on the PHY
   * - disp_rst_n falls
     - from the 4th disp_clk edge: two reset-synchronizer stages, then the
       ready register clears at the 3rd edge
     - within 18 ls_clk cycles. The write side's request register is set
       at the 3rd disp_clk edge, at most 3.75 ns after the fall, and the
       ls_clk side sets the source reset at the 3rd ls_clk edge after
       that, at most 7 cycles after the event. The allocator grants the
       source no slot after that edge. Stage F takes a granted advance
       five advance edges later, 8 or 9 cycles, and the PHY output
       register one cycle after that. Byte 0 of slot 3 at four lanes lies
       24 bits into the lane word, plus the 4-bit sync header of a block's
       first word, and the gearbox holds at most 16 bits ahead of the
       word, or 4 when the word arrives 10 cycles after the grant. The
       last old slot therefore starts on the PHY at most 11 cycles after
       the last grant (10 at one lane), 18 after the event
   * - ls_rst_n falls
     - from the 8th disp_clk edge: the source reset is set at the 5th ls_clk
       edge, and the write side sees it after two synchronizer stages and
       clears ready at the 3rd disp_clk edge after it, at most 8.75 ns after
       the fall
     - within 4 ls_clk cycles: free_reset after two edges, reset_lead at the
       3rd, the data-path reset at the 4th, and the PHY output register is
       cleared from the 5th edge on
   * - lane-count restart
     - within 2 ls_clk plus 3 disp_clk cycles (5.75 ns) of the applying edge
       (interface description, section 3.3)
     - within 1 ls_clk cycle: reset_lead is set at the applying edge, the
       data-path reset one edge later, and the PHY output register is
       cleared from the second edge on

The testbench checks this rule for every source and every flush in every
run: the word order across each flush, the three bounds on the last old
group, and ``ready`` at 0 at the times in the second column. The
disp_rst_n bound is reached only when the last disp_clk edge before the
fall lies in the fall's ls_clk cycle, more than 0.25 ns after its start,
and the last grant meets the worst phase of the advance pattern. The
``disp_reset`` run steps its falls through every such phase and must reach
18 cycles.

4 Data path
===========

4.1 Pipeline
------------

The front data path (FIFO readers, allocator, crossbar, RS encoders,
scramblers and framers) moves only on advance edges. Its registers are
listed below. Each stage is clocked by the regional gate named for it.

=====  =======================================  ==========================  ======
Stage  Register                                 Regional gate               Cycles
=====  =======================================  ==========================  ======
G      allocator grant, crossbar selects, tags  u_gate_alloc                0
X1     crossbar stage 1, by source group        u_gate_xbar_north, _south   2
X2     crossbar merge, 4L link bytes            u_gate_xbar_merge           2
R      link bytes with parity inserted          u_gate_rs                   2
C      scrambled lane bytes                     u_gate_laneN_front          2
F      framed lane word                         u_gate_laneN_front          2
       gearbox and PHY output register          u_gate_laneN_gear, lane 0   4
                                                free-running
=====  =======================================  ==========================  ======

Advance gaps are one or two cycles, so each front stage costs at most 2
cycles and the grant-to-PHY latency is at most 14 cycles, against the 24
that the timestamps allow. The latency is measured from the timestamp of a
frame header to the cycle in which the first bit of header byte 0 appears
on ``phy0_word``, both in cycles of the counter in section 2.3.

The stage registers carry, for each slot position, a tag with its kind
(frame slot, first parity position, second parity position) and its data
flag, and one valid bit for the advance. After a restart every stage
register is cleared to invalid. The allocator's first advance is valid, so
the first valid word reaches stage F on the sixth advance edge after the
data path leaves reset (``FRONT_STAGES`` = 6 in the package ``dptx_pkg``). The
RS encoders, scramblers and framers act only on valid advances. An invalid
word at stage F is 32 zero bits without a header.

The framer of lane l builds the sync header when it frames advance a = 0 of
a block, which stage C holds at that edge. The flags of advances 1 to 3 of
the block are then in the tags of stages R, X2 and X1, so the header costs
no extra latency.

4.2 Advance control
-------------------

``advance_control`` decides the advances. It models the fill of the lane
gearboxes, which all hold the same fill, and registers the advance two
cycles ahead: once in ``advance_control`` and once in one replica for each
regional gate, placed next to that gate. The long wire from
``advance_control`` to the replicas therefore has a whole cycle, and so has
each replica's short path to its gate.

A gearbox absorbs the word that stage F loaded at the previous edge and
sends 20 bits at every edge. The word has 36 bits at the first advance of a
lane block and 32 otherwise. The model advances whenever the gearbox would
otherwise hold fewer than 20 bits at the edge after the word arrives, so the
gearbox never runs short after the first word and holds at most 35 bits
after an edge. In steady state this gives exactly 20 advances in every 33
cycles.

Every replica's enable is forced on while the data path is in reset. The
lane gates take the advance only while their lane is active, and the gear
gates run on every cycle while their lane is active. ``advance_control``
also holds the free-running 24-bit cycle counter for the timestamps.

4.3 Units
---------

Each unit is one module in one file.

=================  =====  ===========================================================
Unit               Count  Function
=================  =====  ===========================================================
stream_fifo        4      128-bit write port, two fifo_ram_128x64, Gray pointers
stream_reader      4      three-word prefetch, 16-byte window at the stream's pointer
packet_fifo        1      64-bit write port, one fifo_ram_64x64, Gray pointers
packet_reader      1      prefetch and an 8-byte window at the packet pointer
slot_allocator     1      slot table, accumulators, frame and FEC position, selects
byte_crossbar      1      stage 1 in two source groups, then the merge (X1, X2)
rs_encoder         2      encoder A on even link bytes, B on odd ones
lane_scrambler     4      scrambler with the lane's seed (stage C)
lane_framer        4      sync header ahead of each 16-byte block (stage F)
lane_gearbox       4      framed words to one 20-bit word in every cycle
advance_control    1      gearbox fill model, advance replicas, cycle counter
csr_port           1      register port, pending configuration, reg_clk side
csr_regs           1      status registers and the ls_clk side of the handshake
=================  =====  ===========================================================

Wrappers hold every cell that is not plain logic: ``fifo_ram_128x64`` and
``fifo_ram_64x64`` (the kit's fakeregfile macros, with the project's own
simulation models in models/), ``clock_gate`` (an ICG cell), ``sync_cell``
(two-flop synchronizer) and ``reset_sync``.

4.4 Crossbar
------------

Output link byte k = 4j + b of an advance is byte b of slot position j. A
data slot that is the m-th slot of source i in this advance takes bytes
4m + b of that source's window, with m at most j. Each output byte
therefore selects among bytes b, 4 + b, ..., 4j + b of each 16-byte stream
window, bytes b and 4 + b of the 8-byte packet window, and its own control
byte (header or stuffing), that is at most 19 candidates. The byte order is
the link order, and the lane mapping of section 2.1 is applied after the RS
encoders, so the crossbar does not depend on L.

Stage X1 is split into a north group (streams 0 and 1) and a south group
(streams 2 and 3 and the packet channel), each placed beside its macros.
Only the two partial 16-byte words with their select masks cross the die to
the merge, and 128 bits cross from the merge to the lanes.

4.5 Sources
-----------

Each stream FIFO holds 128 words of 16 bytes (2 KB) in two 128x64 macros:
bytes 0 to 7 in ``u_ram_low`` and bytes 8 to 15 in ``u_ram_high``. The
packet FIFO holds 64 words of 8 bytes in one 64x64 macro. The write side
registers each accepted word and writes it to the macro on the next
disp_clk edge. The pointers cross in Gray code through two-flop
synchronizers. The read side is clocked by the source's regional gate, so it
reads the macro only on advance edges. Each macro clock passes a gate that
opens only on an edge with an access (section 5.6).

Each reader keeps three words ahead of its pointer, so a stream that owns
every slot of an advance (16 bytes) is never short while its FIFO holds
data, and reports to the allocator the words it fetches. The allocator keeps
the exact byte count of each source and applies it to the grants of the
same advance. This is a one-cycle loop inside the allocator.

With no grants a stream port takes exactly 132 words before ``ready``
falls, 128 in the FIFO and 4 in the reader (the word at its pointer and
three ahead), and the packet port exactly 68, 64 and 4. ``ready`` is a
register set from the occupancy, the write side's accept pointer less the
read pointer that it sees: room for two words while a word is taken, else
for one. With no grants the read pointer stands still during the fill, so
``ready`` is 0 from the edge that takes the last word that fits.

With grants the count depends on the reads. A word read out of the FIFO
reaches the occupancy through the read pointer's Gray register, two
synchronizer stages and the write side's pointer register, so at each
disp_clk edge the write side sees the reads made up to 3 edges (3.75 ns)
earlier and counts the later ones as held. At the edge that takes the last
word before ``ready`` falls, the words taken less the words read out of the
FIFO are therefore the depth less the reads of those 3.75 ns. The FIFO is
read only on advance edges, at most one word on each, and 3.75 ns span at
most four ls_clk edges. A word reaches a gearbox only while it holds fewer
than 20 bits, and after two words in a row it holds at least 24, so two
advance edges in a row are followed by an edge without one, and at most
three of the four edges read. Taken less read out lies from 125 to 128 for
a stream FIFO and from 61 to 64 for the packet FIFO, and ``ready`` rises
again once the reads have crossed.

While its FIFO holds data, a reader holds four words and reads the next one
at the second advance edge after the grant that takes the last group of a
word. The testbench finds the reads from the grants that the link shows and
checks the band at every fall of ``ready`` in every run, away from
flushes. Its ``fifo`` run checks the exact counts for all four stream FIFOs
and the packet FIFO, stream 1 last, once it is empty again, and reaches both
ends of the band for all five.

4.6 Configuration
-----------------

Writes to the slot table, the rates and the lane count land in a pending
copy in the reg_clk domain. A write to COMMIT first checks the pending copy.
A lane count other than 1, 2 or 4, or a table that breaks the packet rule,
refuses the commit without crossing to ls_clk, with COMMIT_STATUS set.
Otherwise the pending copy is held stable and the ls_clk side is asked to
apply it. The ls_clk side takes the commit on the third ls_clk edge after
the reg_clk edge that samples the COMMIT write, or after the edge that
issues the request when the port must first wait for the ls_clk side
(section 4.7). The allocator loads the pending copy into its active copy on
the first advance edge whose first slot position is frame slot 0, counted
from the second advance edge after the ls_clk edge that takes the commit. At
four lanes this can take up to three frames, about 81 ns, and at one lane
about 110 ns. Only then is the commit acknowledged, so a later write can
never join it.

A commit that changes the lane count restarts the link, as link training
does. The data path then restarts as after an ls_clk reset with the new
configuration kept, the five FIFOs are flushed and their ports not ready,
and every lane starts at a lane-block and FEC-block boundary with fresh
scrambler seeds. No stream data is sent during link training, so nothing of
value is lost.

4.7 Register handshake
----------------------

The accesses that cross to ls_clk (interface description, section 3.1) use
a four-phase handshake. The reg_clk side raises a request and holds the
address, the data and the pending copy. The ls_clk side performs the access,
raises its acknowledge and holds the read data. The reg_clk side takes the
read data, drops its request and, once the acknowledge has fallen,
acknowledges the port.

A reset of either side must neither hang the port nor acknowledge an access
with stale data. The handshake therefore behaves as follows.

* The reg_clk side sees the ls_clk side's reset through a synchronizer. If
  the ls_clk side is reset while a request is waiting, the reg_clk side drops
  the request and issues it again once the ls_clk side has been out of reset
  and its acknowledge low for 2 reg_clk cycles. A commit is then applied to
  the cleared active configuration and a status read returns a fresh value.
* After its own reset the ls_clk side keeps its acknowledge low and waits for
  the request to be low before it takes a new one. The reg_clk side never
  raises a request until the ls_clk side has been out of reset and its
  acknowledge low for 2 reg_clk cycles, which is longer than the ls_clk side
  needs to see the request low.
* A reg_clk reset does not abandon an access that has reached the ls_clk
  side. The reg_clk side keeps its request and the pending copy until the
  acknowledge arrives, then drops the request, waits for the acknowledge to
  fall, clears the pending copy if its reset was seen, and only then accepts
  port accesses again. If the ls_clk side is also reset meanwhile, the access
  is dropped. A reg_rst_n also drops an access that an ls_rst_n has met and
  that the port has not yet issued again.
* An access that was acknowledged before a reset keeps its outcome.

5 Floorplan and clocking
========================

5.1 Outline
-----------

The outline is 1.5 times taller than wide and sized for 48% starting
utilization (standard cells, taps and macros over the core). It was derived
once from the frozen RTL's synthesized netlist and is now fixed in the flow
settings, so that later synthesis or clock-gating changes cannot move it.
The floorplan check holds the die and core to the figures below.

The area that the core must hold is given below.

=================================================  ==========
Item                                               Area (um2)
=================================================  ==========
standard cells after scan swap, without buffers    4,410.7
macros (eight 8.36 x 33.6 um, one 8.36 x 28.0 um)  2,481.2
taps and end caps (estimate)                       121.9
total                                              7,013.8
=================================================  ==========

At 48% the core needs 14,612 um2, which at a height of 1.5 times the width
gives about 98.7 x 148.1 um. The height is rounded up to 549 rows of 0.27
um (148.230 um) and the width to the nearest whole site of 0.054 um that
keeps the ratio (1,830 sites, 98.820 um), which starts placement at 47.9%
by this estimate and 47.75% as measured. A margin of 2.16 um on every side
gives the die.

=======  ======================================  ==============================
Outline  Corners (um)                            Size (um)
=======  ======================================  ==============================
die      (0, 0) to (103.140, 152.550)            103.140 x 152.550 (15,734 um2)
core     (2.160, 2.160) to (100.980, 150.390)    98.820 x 148.230
=======  ======================================  ==============================

5.2 Bands
---------

The plan follows the data flow from west to east, as the table below shows.

==========================  ========================================================
Band from west              Contents
==========================  ========================================================
west edge strip, >= 16 um   port registers of streams, packets and register port,
                            reset synchronizers; short rows at the macro column ends
                            blocked so that every row has taps
macro columns, about 35 um  two columns of SRAMs facing their pins into a shared
                            channel, which holds the FIFO logic and the macros' hold
                            buffers; each stream's two macros side by side across
                            the channel, level with its pins, streams 0 to 3 from
                            the north; the packet macro at the south end just east
                            of the columns, facing crossbar stage 1
crossbar stage 1            north group (streams 0, 1), south group (2, 3, packets)
centre                      allocator, advance control, merge, register ls_clk side
centre east                 RS encoders
east                        four lane bands, lane 0 in the north, each with its
                            scrambler, framer and gearbox beside its PHY pins
==========================  ========================================================

At least a third of the block's M7 tracks, rounded up, are reserved for the
top's display buses as full-height vertical bands. M7 is vertical, with
tracks at x = 0.016 + 0.064k um from the die origin, so 1,612 tracks cross
the outline of ``dptx`` and the reservation is 538 of them. Each band has
its edges on M7 tracks, and the top uses the tracks strictly between them.
The band of ``dptx`` runs from x = 20.816 to 55.312 um (34.496 um, 538
tracks), ending at the east edge of the east macro column. No signal,
clock or power shape of the block enters it.

The picture below shows the placement by unit of release 1.9 (run
signoff-1.9, 103.1 x 152.6 um), drawn by scripts/placement_image.tcl: the
two macro columns under the grey M7 band with the stream readers in the
channel between them, the register port and slot allocator west of the
band, the crossbar, RS encoders and lanes to the east, and the ls_clk
trunk in white. It does not mark the 56 spare cell clusters, whose sites
flow/spare_sites.txt lists. The README shows the routed layout, drawn by
scripts/layout_image.tcl.

.. image:: placement.png
   :width: 300
   :alt: Placement of dptx by unit

5.3 Clock trunk and regional gates
----------------------------------

ls_clk is distributed by a planned trunk from the ls_clk pin on the east edge
to the block centre and then in an H to tap points in the four quadrants,
routed on M5 and M6 with double width and spacing. The trunk has three
buffer levels: one on the spine, one at the centre of the H and one at each
tap. Every regional gate sits at a tap, beside its region, so that every
gate sees the clock with the same trunk delay. The tree builder makes a
local tree below each regional gate, and the branches are balanced after
global routing. disp_clk and reg_clk have ordinary trees, delayed to the
mean ls_clk insertion so that the shift mode, which times all three as one
clock, sees little skew between them. Every cell of the three trees,
clock gates included, is an LVT cell, so that the trees are fast and scale
alike from SS to FF.

The regional gates are listed below with their enables.

=================================  ==========================  ================================
Gate                               Enable                      Contents
=================================  ==========================  ================================
u_gate_stream0 to 3                advance                     stream reader, read gate of its
                                                               two macros
u_gate_packet                      advance                     packet reader, read gate of the
                                                               packet macro
u_gate_alloc                       advance                     allocator, active configuration
u_gate_xbar_north, _south, _merge  advance                     crossbar stages
u_gate_rs                          advance                     both RS encoders
u_gate_lane0_front to 3            advance and lane active     scrambler, framer
u_gate_lane1_gear to 3             lane active                 gearbox, PHY output register
=================================  ==========================  ================================

Every enable is also forced on while the data path is in reset. Lane 0 is
active at every lane count, so its gearbox and PHY output register have no
gate. Only these, advance control with its replicas, the ls_clk side of the
register port, the active lane count, ``phy_lane_active`` and the
synchronizers are free-running. They must stay under 15% of the ls_clk
flip-flops, and hang on branches whose delay matches a gate and its local
tree.

Synthesis adds fine-grained gates below the regional ones, each an
ICGx8DC for at most 32 flip-flops. Each replaces the last buffer level of
its regional tree and drives its flip-flops directly, with no tree of its
own. Where its flip-flops spread over more than 30 um of half perimeter,
the gate is cloned with the same enables, once for each cluster, and each
copy stands among its own flip-flops. The inferred gates' clock pins are
sinks of the regional tree, and flip-flops directly on that tree are
delayed by the balance to match the gate delay.

The macros' read clocks pass one more gate below the regional one
(section 5.6). The ls_clk budget at SS is given below, against the limit of
350 ps at every flip-flop and macro clock pin.

===========================================  ==========  ===========
Stage                                        Flip-flop   Macro clock
                                             (ps)        pin (ps)
===========================================  ==========  ===========
trunk, from the port to a tap output         100         100
balance delay ahead of a regional gate       60          60
regional gate (ICGx4)                        30          30
regional tree, two buffer levels             75
wire from the regional gate to a macro gate              25
inferred gate (ICGx8DC) and its leaf wire    40
macro gate (ICGx4) and its leaf wire                     40
total                                        305         255
===========================================  ==========  ===========

Skew is budgeted as 15 ps between taps, 35 ps inside a region and a 30 ps
lead for the SRAM clock pins, 80 ps in all, at SS and at FF. The lead comes
from hanging each macro gate on the top of its regional tree, and the
balance delays the macro pins behind it to within the region's window. The
balance works on global routes, so the extracted spread inside a region can
exceed its 35 ps window by the difference between the two estimates.

5.4 Power
---------

Signals route on M2 to M7. The grid has followpin rails on M1 and M2,
narrow straps on M5 (0.216 um every 2.16 um) and M6 (0.416 um every 5.4
um), and wide straps on M8 (horizontal) and M9 (vertical), every 10.8 um.
Stacks join the M5 straps to M8 where they cross outside the M7 band. The
block's supply pins are its M9 straps. The SRAMs' M4 rails join the M5
straps over them. The static drop must stay within 3% on each rail, with 5
mW for each macro added to the workload's power.

No stack can enter the M7 band, so the register files under it draw their
current sideways along the M6 straps from the stacks beside the band. Each
draws about 13 mA, its assumed 5 mW and 3.9 mW of its own, through six M6
straps of each net, and at 0.288 um these straps lost 13 mV over the 6 um
from the band edge to the worst macro (run ir-grid). Two changes
cut this loss. The M6 straps are 0.416 um wide, the widest that keeps
136 nm between the M6 pairs and the M8 pairs, where the grid places the
stacks' M6 landings. A pair of M7 straps (0.544 um, one of each net) stands
just outside each band edge over the M5 straps of its own net and joins
every M6 strap there to the M8 straps above, so that the current no longer
runs along M5 from the nearest stack to each M6 strap.

5.5 Spare cells
---------------

The block carries spare cells in its base layers, so that a late
functional fix can be made by a change of the metal and via layers only.
The rule below holds for every release from 1.3 on; flow/spare_cells.tcl
carries it out and scripts/spare_plan.py gives its sites.

Mix. Each cluster holds one set of the cells below, chosen from the kinds
that the design's own logic uses most. The counts are those of release
1.2's routed netlist (run signoff-1.2), in the RVT flavour that its logic
mostly uses.

======================  =====  ===========  ==================================================
Cell                    Set    Uses in 1.2  Reason
======================  =====  ===========  ==================================================
SDFHx1_ASAP7_75t_R      1      5,765        the functional flip-flop: every register is this
                                            scan flip-flop, so a spare one times and scans
                                            like the rest
INVx1_ASAP7_75t_R       2      5,040        the most used cell; turns the flip-flop's QN into
                                            Q and sets the polarity of any other gate
AO32x1_ASAP7_75t_R      1      2,924        the most used gate: the select and merge form of
                                            the crossbar, allocator and framer
XOR2x2_ASAP7_75t_R      1      940          the XOR of the scramblers, the RS encoders and
                                            every compare
NOR2x1_ASAP7_75t_R      1      646          two-input NOR; with NAND2 and the inverters it
                                            makes any function
NAND2x1_ASAP7_75t_R     1      223          two-input NAND
AOI22x1_ASAP7_75t_R     1      19           the and-or-invert: with an inverter a 2:1 mux or
                                            an AO22, the design's enable and hold form
BUFx2_ASAP7_75t_R       1      145          a buffer to drive a long repair net or to delay a
                                            hold path
TIELOx1_ASAP7_75t_R     1      none         ties the cluster's inputs
======================  =====  ===========  ==================================================

The spare flip-flop stays out of the scan chains: its scan enable and scan
input are tied low. To join a chain, a fix connects SI to the QN of the
flip-flop before it, its own QN to the SI of the one after, and SE to the
nearest scan_en buffer's output, all in metal; the chain then inverts at
one more place, which the scan-shift simulation counts from the chain
list.

Size and count. A cluster is one set, nine spare cells and its tie cell,
about 2 um across. From release 1.4 there are 56 clusters: 504 spare
cells and 56 tie cells, 560 in all, 2.0% of the 27,991 logic and
flip-flop cells of the reference placement below.

Sites. The sites follow the logic's density. scripts/spare_plan.py reads
a placed layout, from release 1.4 the global placement of run g14a (the
macro clock gates' first layout, with release 1.3's spares left out), and
takes as the next site, on a grid of 0.5 um, the point that brings the
most cells not yet served within 11.5 um of a site, until every cell is
served; a site whose cells all lie within reach of the others is then
dropped. Dense regions thus get their sites first and closest together,
and regions without logic (the north-east and south-east corners) get
none. Sites lie west of the M7 band (the west strip), under the band in
the channel between the macro columns, and east of it, and never on a
macro or within 3 um of one, so never inside a macro column; none is
within 3.5 um of the die edge. The sites are a generated file,
flow/spare_sites.txt, committed with their generator; they stay fixed
from release to release unless the plan changes, so that the spare
layout of each release is the same. Each cell of a cluster takes the
free, site-aligned place nearest its site, within twelve rows.

Reach. The aim is that a whole set of the mix lies within 15 um of every
cell outside the macros. A set spreads up to about 3.5 um from its site
in crowded rows, and the logic moves by up to a micrometre when the sites
change, so the cover takes 11.5 um. Release 1.3's sites, planned at 12 um
on release 1.2's placement, left a whole set 15.30 um from some stream
reader cells (run signoff-1.3), and 16.41 um on the global placement of
run g14a. The reach of each release is measured on
its routed layout by unit, with the mix found within the distance, and
stated in its record.

Ties. One TIELOx1 in each cluster ties all 22 inputs of its cluster,
the spare flip-flop's clock, data, scan enable and scan input included.
The tie cell has no capacitance or fanout limit, its net is static and
about 2 um long. Outputs are left unconnected.

Clock. The spare flip-flop's clock pin is tied low. It is not an ls_clk
flip-flop, is not a sink of any tree and does not count in the gated
share. A fix that uses it connects its clock pin to the nearest leaf net
of the regional gate that the fixed logic belongs to, so that it joins
that gate's branch; the fix is then timed with the tree as it stands.

Protection. The spare cells are placed FIXED before global placement, so
that placement, the clock tree and the repairs work around them and
detailed placement cannot move them. Cells and tie nets are marked
do-not-touch, so that no repair sizes, buffers or removes them and no
hold pad lands on them. The scan stitch skips the ``spare_`` prefix, and the
clock scripts see no spare flip-flop, as none is on a clock net. The
spare cells and their ties form a class of their own in the cell census.

5.6 Macro clock gates
---------------------

The macros' Liberty views charge the same energy on every edge of a clock
pin, whatever its enable. Ungated, the nine write clocks ran on every
disp_clk edge and the read clocks on every advance, and the macros' own
power was 35.30 mW of the 89.97 mW of the sign-off workload (run
signoff-1.3, record power-1.3), against at most one read and one write for
each word of payload. Each macro clock therefore passes a clock gate that
opens only on an edge that accesses the macro. The gates are listed below.

=================================  ==========  ================  =======================
Gate                               Clock       Enable            Macros
=================================  ==========  ================  =======================
u_stream_fifo0 to 3, u_write_gate  disp_clk    ``staged_valid``  u_ram_low, u_ram_high
u_packet_fifo, u_write_gate        disp_clk    ``staged_valid``  u_ram
u_stream_fifo0 to 3, u_read_gate   clk_stream  ``pop``           u_ram_low, u_ram_high
u_packet_fifo, u_read_gate         clk_packet  ``pop``           u_ram
=================================  ==========  ================  =======================

Each gate is an instance of ``clock_gate`` in the FIFO, like the regional
gates, and its test enable is scan_en, so it is open in shift mode. A read
gate takes the output of its source's regional gate, so it can open only on
an advance edge.

Enables. Each enable is the macro's own enable pin, a flip-flop of the
gate's clock set one edge ahead: ``staged_valid`` is set on the edge that
accepts a word, which the macro writes on the next edge, and ``pop`` is
decided by the reader one advance edge ahead of the read (section 4.5). The
enable thus has the whole period less the gate's setup, and no reader
decision moves earlier. The macros keep ``wen_in`` and ``ren_in`` tied to
the same enables, so every edge that passes a gate does what it did
ungated, and an edge without an access never reaches the macro. The read
data stays as it was on edges without a read, as it did ungated, so the
bench and the gate-level simulation see the same words.

Clocking. Each gate stands at its macros' clock pins and drives them with
no tree, like an inferred gate. A read gate's clock pin hangs on the top of
its regional tree, the regional gate's output, and a write gate's on the
disp_clk port net ahead of the tree, so that the macro pins lead the
flip-flops that write their inputs, which covers most of the macros' 50 ps
hold requirement. The ls_clk balance then brings the macro pins to within
the region's window of the latest sink. The ls_clk insertion to every macro
pin must stay within 350 ps and the skew within 80 ps, at SS and at FF, and
hold at the macro pins must be met in both modes.

6 Scan
======

Every flip-flop is a scan flip-flop. There are 16 chains, stitched by
location after global placement and shared out by flop count: chains 0 to
12 hold the ls_clk flip-flops, 13 and 14 the disp_clk ones and 15 the
reg_clk ones. No chain mixes clock domains or ends on a synchronizer's
first stage, and the two stages of a synchronizer stay next to each other
in their chain. ASAP7's scan flip-flop has only an inverted output, so the
chains invert at every flip-flop, and the scan-shift simulation accounts
for it. In func mode each scan port is timed against the clock of its
chain.

7 Derivative dptx_south
=======================

7.1 Purpose and requirements
----------------------------

``dptx_south`` is the same block in a landscape outline, for a display
engine top whose PHYs lie south of the transmitters, so that the four
blocks stand side by side along that edge. Its RTL, function, testbench,
clocks, modes, ports and port prefixes are those of ``dptx``, and it is
built from the same synthesized netlist. Only the outline and the pin
sides change, and with them the floorplan, the grid, the clock trunk, the
spare sites and the scan order. It is signed off against the same locked
limits as ``dptx``, die-area goal included, in a configuration of its own
whose record rows carry the name ``dptx_south``.

Every target of sections 1 to 6 holds for the derivative unless the table
below names it.

=======================  ==============================================================
Item                     Requirement of dptx_south
=======================  ==============================================================
outline                  152.550 x 103.140 um, 1.5 times wider than tall, the base
                         block's die area of 15,734.007 um2 at 48% starting utilization
north edge               every pin that the base block has on its west edge: streams,
                         packets, register port, disp_clk, reg_clk, resets and scan
south edge               every pin that the base block has on its east edge: PHY lane
                         words, ``phy_lane_active`` and ls_clk
pin layers               vertical layers only
M7 bands                 at least a third of the block's M7 tracks (795 of 2,384), reserved
                         over the whole outline from north to south for the top's
                         display buses
routing                  signals on M2 to M7, supply on M8 and M9
ls_clk                   through its regional gate to every flip-flop and macro pin,
                         insertion at most 350 ps and skew at most 80 ps at SS and FF,
                         at least 85% of the ls_clk flip-flops behind a regional gate,
                         macro clock gates as in section 5.6
timing                   setup at SS at least +30 ps, hold at least 0 in both modes at
                         every corner
static drop              at most 3% per rail with 5 mW for each macro, aim 2.4%
power                    at most 70.0 mW for the workload at TT
cells                    SLVT at most 25% of the cells, DRC and LVS clean
spare cells              the rule of section 5.5, a whole set within 15 um of every
                         cell outside the macros
=======================  ==============================================================

7.2 Outline
-----------

The outline is the base block's turned on its side. The core keeps its
148.230 um by 98.820 um, now 2,745 sites wide and 366 rows of 0.27 um tall,
with the same 2.16 um margin on every side, so the area and the starting
utilization are those of section 5.1.

=======  ======================================  ==============================
Outline  Corners (um)                            Size (um)
=======  ======================================  ==============================
die      (0, 0) to (152.550, 103.140)            152.550 x 103.140 (15,734 um2)
core     (2.160, 2.160) to (150.390, 100.980)    148.230 x 98.820
=======  ======================================  ==============================

7.3 Floorplan
-------------

Data now flows from north to south. The stream words arrive on the north
edge, pass their FIFOs, are read into the crossbar in the middle of the
block and leave as lane words on the south edge. The plan keeps the base
block's arrangement of each stream's macros and turns the rest around it.

The register files' pins lie on one of their long edges and M4 runs east
to west, so a macro can only be mirrored, not turned, and its pins always
face east or west. The macros therefore stand as in the base block: each
stream's two halves side by side, level with each other, facing a shared
channel that holds the FIFO logic and the macros' hold buffers. Two such
blocks of two streams stand at the west and east ends of the core, where
the crossbar does not need the vertical layers. The table below gives the
arrangement.

===================  ===========================================================
Region               Contents
===================  ===========================================================
north strip, 18 um   port registers of streams, packets and register port, reset
                     synchronizers, write staging, under their pins
west block           streams 0 (north) and 1: low halves at the west core edge
                     facing east (MY), high halves facing west (R0) across an
                     18.36 um channel
east block           streams 2 (north) and 3: high halves at the east core edge
                     facing west (R0), low halves facing east (MY) across an
                     18.36 um channel
packet macro         at least 4 um west of the east block's inner column, level
                     with its top, facing west (R0) toward the packet reader
centre               readers, allocator, advance control, crossbar stages, RS
                     encoders and the register port's ls_clk side
south strip          four lane bands, lane 0 in the west, each with its
                     scrambler, framer and gearbox above its PHY pins
===================  ===========================================================

The blocks hang from the north strip. Their tops lie 18 um below the north
core edge and their bottoms 13.6 um above the south one, so rows run the
whole width of the core above and below them and no row is cut short.
Each macro corner sits on the M4 track grid, as in the base block. Each
reader faces its macros' pins: the readers of streams 0 and 1 stand east
of the west block, those of streams 2 and 3 west of the east block, and
the packet reader west of the packet macro.

The M7 reservation is four full-height bands that give the top 795 of the
2,384 M7 tracks over the outline, a third rounded up, with their edges on
M7 tracks as in section 5.2. The bands run from x = 0.784, 27.472, 113.040
and 139.728 um, are 12.736, 12.800, 12.800 and 12.800 um wide and give
198, 199, 199 and 199 tracks. Each band is centred on a stream column and
covers the column, its 2 um halo, where no cell stands, and at most 0.27
um of the rows beside the halo. The east outer band is moved west as far
as it takes to end on the last M7 track inside the die. The macros block
M1 to M4 there and their pins run east and west, so these are the only
places where the block itself needs no vertical track. The channels,
whose write data run north to south, and the crossbar and lanes in the
centre keep the rest of M7. This arrangement was chosen on the congestion map
of the first placement and global route (section 7.8).

The pictures below show the derivative as built in release 1.9 (run
signoff-1.9, 152.6 x 103.1 um). On the left the placement by unit: the
macro blocks under the grey bands with the FIFO logic in their channels
and the north strip, the register port and slot allocator under the north
pins, the crossbar, the two RS encoders and the lanes above the south
pins, and the ls_clk trunk in white. On the right the routed layout
without the supply grid.

.. image:: placement_south.png
   :width: 420
   :alt: Placement of dptx_south by unit

.. image:: layout_south.png
   :width: 420
   :alt: Routed layout of dptx_south

Each macro's x keeps the offset from the 2.16 um period of the M5 straps,
and so from the M3 and M5 tracks, that the base block's macros of the same
orientation have: 1.566 um for R0 and 0.756 um for MY. An R0 column
0.054 um off that offset left its pins unroutable (record
south-floorplan, run s3).

7.4 Pins
--------

Every signal pin is on M5, 24 nm wide and 84 nm deep, on the M5 track
grid. M5 also carries the core grid's straps, which end at the core edge,
so a pin track keeps one free track from every strap's extent. Pins of one
group stand two tracks apart on the free tracks. The released list is
doc/pins_south.txt, which scripts/pin_plan.py writes from the rule below.

The supply pins are the M9 straps, listed from the derivative's
floorplan. The north edge carries the groups below, from west to east. Streams 0 and
1 start at the west end above the west block, and streams 2 and 3 end at
the east end above the east block, so that each stream's words drop into
its own block's channel. The register port, clocks, resets and scan follow
stream 1 with a gap between groups, and the packet group ends just west of
stream 2, above the packet macro's write logic.

=====  =================================================================
Order  Group
=====  =================================================================
1      ``stream0_*``: data bits 0 to 127, valid, ready
2      ``stream1_*``
3      register port ``csr_*``, reg_clk, reg_rst_n
4      disp_clk, disp_rst_n, ls_rst_n
5      scan_en, ``scan_in``, ``scan_out``
6      ``packet_*``
7      ``stream2_*``
8      ``stream3_*``
=====  =================================================================

On the south edge each lane's 20 word pins and its ``phy_lane_active`` bit
stand in the middle of their quarter of the edge, lane 0 in the west, so
that each lane band lies above its pins. ls_clk stands at the middle of
the edge, where the trunk starts.

7.5 Grid
--------

The grid is that of section 5.4: followpin rails on M1 and M2, straps on
M5 (0.216 um every 2.16 um) and M6 (0.416 um every 5.4 um), M8 and M9
every 10.8 um, and a pair of 0.544 um M7 straps just outside each edge of
each band. The block's supply pins are its M9 straps, which now run across
the 103 um height. The stream macros lie under the bands. Each draws its
current sideways along the M6 straps from the feed straps beside its
band, 12.7 to 12.8 um apart against 34.5 um in the base block. A band over an
outer column has its feed on the core side only, as no strap is laid
outside the core.

7.6 Clock trunk
---------------

ls_clk enters at the middle of the south edge. The spine buffer stands 1
um inside the core above the pin and drives a spine north to the H's
centre buffer at the middle of the core. The four taps lie halfway between
the centre and the blocks' inner edges, 19.1 um either side of the middle,
at a quarter and three quarters of the core height, and the H is mirrored
about the middle, so every tap sees the same trunk delay. The tap buffers,
the regional gates at their taps, the free-running branches, the macro
clock gates at their macros' pins and the ls_clk budget are those of
section 5.3 and 5.6. disp_clk and reg_clk enter on the north edge and have
ordinary trees, delayed to the mean ls_clk insertion as in the base block.

7.7 Spare cells and scan
------------------------

The spare cells follow the rule of section 5.5 with sites of their own,
flow/spare_sites_south.txt, which scripts/spare_plan.py wrote from a
global placement of the final plan without spares (run s5), 50 clusters
of 500 cells. The scan chains
follow section 6, stitched by location on the derivative's own placement,
so their order differs from the base block's.

7.8 Judging the floorplan
-------------------------

The floorplan is judged at global placement and global route before any
detailed routing, on the placement picture by unit, the congestion map,
the overflow and the placed slack at SS with scan, clock gates, OCV and
uncertainty in, each against the base block at the same stage. Detailed
routing starts only with no overflow and placed timing nearly met.
The runs that decided the floorplan, s0 to s6, and their congestion maps
are in the record south-floorplan.

7.9 Hand-off
------------

The derivative's views carry the cell name ``dptx_south`` in the abstract,
the timing views, the netlist and the GDS, so that a top can never take one
block's view for the other's. They are written to handoff/south/ and held
there by the derivative's own rebuilt check. Its pins are those of
doc/pins_south.txt.
