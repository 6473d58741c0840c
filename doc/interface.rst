.. ======================================================================
.. interface.rst
.. Ports, registers and their collisions
.. ======================================================================

======================================
aquamarine-dptx interface
======================================

1 Ports
=======

All ports of ``dptx`` are listed below. Inputs are sampled and outputs
change on the rising edge of the clock named. The side is the die edge that
holds the pin.

=====================  ====  =====  ==========  =====  ===================================
Port                   Dir   Width  Clock       Side   Function
=====================  ====  =====  ==========  =====  ===================================
ls_clk                 in    1                  east   link clock, 1.0 GHz
disp_clk               in    1                  west   stream clock, 800 MHz
reg_clk                in    1                  west   register clock, 250 MHz
ls_rst_n               in    1      async       west   ls_clk domain reset, active low
disp_rst_n             in    1      async       west   disp_clk domain reset, active low
reg_rst_n              in    1      async       west   reg_clk domain reset, active low
streamN_valid          in    1      disp_clk    west   stream N word offered (N = 0 to 3)
streamN_ready          out   1      disp_clk    west   stream N FIFO takes a word
streamN_data           in    128    disp_clk    west   stream N word, byte k in bits
                                                       8k+7:8k
packet_valid           in    1      disp_clk    west   packet word offered
packet_ready           out   1      disp_clk    west   packet FIFO takes a word
packet_data            in    64     disp_clk    west   packet word, byte k in bits 8k+7:8k
csr_req                in    1      reg_clk     west   register access requested
csr_write              in    1      reg_clk     west   1 for a write, 0 for a read
csr_addr               in    8      reg_clk     west   register word address
csr_wdata              in    32     reg_clk     west   write data
csr_ack                out   1      reg_clk     west   access complete, one cycle
csr_rdata              out   32     reg_clk     west   read data while csr_ack is 1 for a
                                                       read, else 0
phyN_word              out   20     ls_clk      east   lane N bits, bit 0 sent first
phy_lane_active        out   4      ls_clk      east   bit N set while lane N runs
                                                       (specification, section 2.7)
scan_en                in    1      scan_clk    west   scan shift enable, 0 in func
scan_in                in    16     scan_clk    west   scan chain inputs (0-12 ls_clk,
                                                       13-14 disp_clk, 15 reg_clk in func)
scan_out               out   16     scan_clk    west   scan chain outputs, as scan_in
=====================  ====  =====  ==========  =====  ===================================

Every output is driven by a register. The port budgets are 560 ps in and out
on disp_clk, 2.0 ns in and out on reg_clk and 400 ps out on ls_clk, counted
from the mean clock arrival at the port registers.

2 Stream and packet ports
=========================

A word is transferred at a rising disp_clk edge at which both ``valid`` and
``ready`` are 1. The source may raise ``valid`` at any time and must hold
the word until it is taken. ``ready`` is registered and does not depend on
``valid`` in the same cycle. It is 1 while the FIFO has room for a word and
both of its sides are out of reset, and 0 otherwise. When no other reset or
restart holds the FIFO, ``ready`` is 1 again at most 18 ls_clk plus 6
disp_clk cycles (25.5 ns) after disp_rst_n rises, and at most 22 ls_clk
plus 3 disp_clk cycles (25.75 ns) after ls_rst_n rises. Section 3.3 gives
the bound after a restart.

A stream FIFO holds 128 words and the packet FIFO 64. A full FIFO shows
``ready`` at 0 until a word has been read and its pointer has crossed back,
a few cycles later. The link sends a stream's bytes in the order written,
with no byte lost or repeated, as long as no reset intervenes. An empty FIFO
leaves the source's slots to stuffing, and granted stream slots then count
as underruns.

3 Register port
===============

3.1 Handshake
-------------

The requester raises ``csr_req`` with ``csr_write``, ``csr_addr`` and
``csr_wdata`` and holds all four until it samples ``csr_ack`` at 1. The port
raises ``csr_ack`` for exactly one cycle for each access, and ``csr_rdata``
carries the read data in that cycle. The port looks at ``csr_req`` again in
the cycle after ``csr_ack``, so the requester must drop it there or present
its next access.

Only accesses to addresses 0x10 to 0x15 and accepted COMMIT writes cross
to ls_clk. Every other access, a read of COMMIT and a refused commit
included, is acknowledged in the second cycle of ``csr_req``, like an
access to a reg_clk register. An access to an ls_clk register is
acknowledged in the ninth cycle of ``csr_req``. An accepted commit waits
besides for the frame boundary at which it is applied (section 3.3).

3.2 Register map
----------------

The registers are listed below by word address. Addresses not listed read 0
and ignore writes, and are acknowledged like the reg_clk registers.

=========  =============  ======  =======  ==========  ==========================================
Address    Name           Access  Domain   Reset       Fields
=========  =============  ======  =======  ==========  ==========================================
0x00-0x07  SLOT_TABLE0-7  RW      reg_clk  0x00FFFFFF  entry 8n+k in bits 3k+2:3k (k = 0 to 7);
                                                       entry 0 reads 0 and ignores writes
0x08-0x0B  RATE0-3        RW      reg_clk  0x00000000  stream N rate: bits 21:16 whole slots W,
                                                       bits 15:0 fraction F
0x0C       LANE_COUNT     RW      reg_clk  0x00000004  bits 2:0 lane count
0x0D       COMMIT         W       reg_clk  none        any write requests a commit; reads 0
0x0E       COMMIT_STATUS  R       reg_clk  0x00000000  bit 0 last commit refused, bit 1 for the
                                                       packet rule, bit 2 for the lane count
0x10       LINK_STATUS    R       ls_clk   0x00000004  bits 2:0 active lane count
0x11-0x14  UNDERRUN0-3    R       ls_clk   0x00000000  granted stream N slots sent as stuffing,
                                                       wraps at 2^32
0x15       FRAME_COUNT    R       ls_clk   0x00000000  frames started since the data path
                                                       restarted, wraps at 2^32
=========  =============  ======  =======  ==========  ==========================================

SLOT_TABLE0 resets to 0x00FFFFF8, since entry 0 reads 0. All other bits
read 0. The pending copy is SLOT_TABLE, RATE and LANE_COUNT. The active copy
is not readable apart from the lane count. UNDERRUN and FRAME_COUNT are
cleared by every data-path restart. FRAME_COUNT counts each frame, frame 0
included, at the advance edge that grants its header. UNDERRUN counts a
slot at the advance edge after the one that grants it. A read of an ls_clk
register returns its value at one ls_clk edge within the access, so a read
shortly before a restart can count slots and frames that never reach the
PHY.

3.3 Commit
----------

A write to COMMIT is refused without crossing to ls_clk when LANE_COUNT is
not 1, 2 or 4 or when the table gives the packet channel more than 2 of any
4 consecutive frame slots (section 2.4 of the specification). COMMIT_STATUS
then records the reason, and the active configuration is unchanged.
Otherwise the commit is acknowledged after the active copy has been loaded
at a frame boundary, and COMMIT_STATUS is cleared. A commit that changes
the lane count restarts the link.

The restart flushes all five FIFOs, and the words that reach the PHY across
it, as across a disp_rst_n or ls_rst_n pulse, are those that section 3.4 of
the specification gives. ``ready`` falls on every stream and
packet port within 2 ls_clk plus 3 disp_clk cycles (5.75 ns) of the advance
edge that applies the commit, and is 1 again at most 25 ls_clk plus 3
disp_clk cycles (28.75 ns) after that edge. The data path is held in reset
for 8 ls_clk cycles from the next edge. Each FIFO's ls_clk side then counts
15 cycles more and releases its reset on the following edge, the 25th, and
the disp_clk side sees the release through a two-flop synchronizer and sets
``ready`` on the third disp_clk edge. ``phy_lane_active`` falls to 0 one
ls_clk cycle after the applying edge. The handshake raises ``csr_ack`` six
reg_clk cycles after the first reg_clk edge that follows the applying edge,
24 to 28 ns after it. ``ready`` is therefore 1 again at most 27.75 ns after
``phy_lane_active`` falls and at most 4.75 ns after ``csr_ack`` rises.

An ls_clk reset can meet a commit that the ls_clk side has already applied.
The register port learns of that reset only through synchronizers. The
ls_clk side reports its reset on the third ls_clk edge after ``ls_rst_n``
falls (two synchronizer stages and the register that reports it) and clears
the active copy during the reset, and the port sees the report two reg_clk
edges later. Until
then it completes the commit normally, so ``csr_ack`` can rise up to 3
ls_clk plus 2 reg_clk cycles (11 ns) after ``ls_rst_n`` falls for a commit
that the reset has cleared. A commit that the port has not acknowledged when
it sees the reset is issued again once the ls_clk side is out of reset, and
takes effect. Since every ``ls_rst_n`` pulse lasts at least 12 ns (section
3.3 of the specification), a commit is in effect exactly when its
``csr_ack`` comes after ``ls_rst_n`` last rose. Software that cannot order
the two must write COMMIT again once ``ls_rst_n`` has ended. The pending
copy is kept through an ls_clk reset, and committing a copy that is already
active changes nothing on the link. LINK_STATUS shows the outcome only for a
commit to one or two lanes.

These bounds are derived from the RTL. The testbench checks the 11 ns bound
in every run, and the 27.75 ns bound after every lane-count restart that no
reset meets. Its ``ls_reset`` run lets ``ls_rst_n`` fall at 11 points from
1.3 ns after to 13.2 ns before a commit's ``csr_ack``, for changes to one
and two lanes and for a table change at four lanes.

4 Collisions
============

The table below gives the outcome wherever two requests can meet on one
register or resource.

=====================================  ========================================================
Case                                   Outcome
=====================================  ========================================================
write to the pending copy while a      cannot overlap: the port serves one access at a time and
commit is in progress                  acknowledges the commit only after it is applied, so the
                                       write lands after it and joins only the next commit
commit at a frame boundary             the allocator loads the whole pending copy on the
                                       advance edge that section 4.6 of the specification
                                       gives; every slot of that advance follows the new copy,
                                       every earlier slot the old one
commit that changes the lane count     the link restarts on that advance edge; the commit is
                                       acknowledged 24 to 28 ns after it, and ready falls on
                                       every port within 5.75 ns of it and is 1 again within
                                       28.75 ns (section 3.3)
commit with an illegal packet share    refused without crossing (section 3.1), COMMIT_STATUS
                                       bits 0 and 1 set, active copy unchanged
commit with an illegal lane count      refused without crossing (section 3.1), COMMIT_STATUS
                                       bits 0 and 2 set
status read at the edge a counter      the read returns the value before or after that edge;
changes                                the order is free
access in the first cycle after        the port takes no access before the third reg_clk edge
reg_rst_n ends                         that samples reg_rst_n high, nor while an access that
                                       the reset met is under way on the ls_clk side. An access
                                       presented earlier waits and is taken at that edge. An
                                       access taken there that does not cross is acknowledged
                                       in the cycle after it. One to an ls_clk register is
                                       acknowledged in the cycle after the eighth reg_clk edge
                                       that follows it, one cycle late, because the port issues
                                       it only after seeing the ls_clk side quiet for two
                                       cycles out of its own reset
access in the first cycle after        reg_clk registers answer at once; an ls_clk register or
ls_rst_n ends                          a commit waits until the ls_clk side has been out of
                                       reset for 2 reg_clk cycles, then completes normally
access in the first cycle after        unaffected
disp_rst_n ends
ls_rst_n during an ls_clk access       if the port sees the reset before it acknowledges the
                                       access, the access is issued again after the reset and
                                       completes; a commit is applied to the cleared active
                                       copy and acknowledged after ls_rst_n rises
ls_rst_n after the ls_clk side has     csr_ack can still rise up to 3 ls_clk + 2 reg_clk cycles
answered an access                     (11 ns) after ls_rst_n falls; a status read returns the
                                       value from before the reset, and a commit is lost, the
                                       link running the cleared copy at four lanes (section
                                       3.3)
reg_rst_n while an access is under     the access completes unacknowledged, a commit taking
way on the ls_clk side                 full effect; the pending copy is cleared after it
word offered in the first cycle        not taken: ready is 0 until both sides of the FIFO are
after disp_rst_n or ls_rst_n ends      out of reset, within the bounds of section 2
FIFO full                              ready 0; the word waits at the port
FIFO empty                             the source's slots carry stuffing; granted stream slots
                                       count as underruns
disp_rst_n in mid-traffic              the FIFOs are flushed; each stream's data on the link is
                                       a prefix of its earlier data, cut at a 4-byte boundary,
                                       followed by the words written after the reset
=====================================  ========================================================
