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
     - ``commit_phase``
   * - DR-3
     - Availability was undefined. An empty FIFO that received one word
       could be granted before the word landed, sending stale bytes, and a
       count one advance ahead clamped a 63-slot stream with a full FIFO.
     - high
     - Exact byte count per source (landed, in flight, less untaken
       grants), applied in the same advance as the grant.
     - ``fifo_edges``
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
     - ``reg_reset``, ``ls_reset``, ``csr``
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
     - ``commit_phase``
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
     - ``csr``, ``ls_reset``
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
     - ``commit_phase``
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
