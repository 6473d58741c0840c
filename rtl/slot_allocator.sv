// ======================================================================
// slot_allocator.sv
// Slot table, rate accumulators, grants and crossbar selects
// ======================================================================

module slot_allocator
  import dptx_pkg::*;
#(
  parameter int SLOTS_PER_ADVANCE = 4,
  localparam int S                = SLOTS_PER_ADVANCE,
  localparam int LINK_BYTES       = 4 * SLOTS_PER_ADVANCE,
  localparam int TABLE_ENTRIES    = FRAME_SLOTS - 1
) (
  input  logic                                 clk,
  input  logic                                 datapath_reset,
  input  logic                                 free_reset,
  input  logic [ENTRY_BITS*TABLE_ENTRIES-1:0]  pending_table,
  input  logic [STREAMS*RATE_BITS-1:0]         pending_rates,
  input  logic [2:0]                           active_lanes,
  input  logic                                 commit_request,
  output logic                                 commit_apply,
  input  logic [TIMESTAMP_BITS-1:0]            cycle_count,
  input  logic [SOURCES-1:0]                   source_reset,
  input  logic [STREAMS-1:0]                   stream_pop,
  input  logic                                 packet_pop,
  output logic [STREAMS-1:0][2:0]              stream_take,
  output logic [1:0]                           packet_take,
  output slot_select_t [S-1:0]                 select,
  output logic [8*LINK_BYTES-1:0]              control_bytes,
  output slot_tag_t [S-1:0]                    tag,
  output logic                                 valid,
  output logic [STREAMS-1:0][31:0]             underrun_count,
  output logic [31:0]                          frame_count
);

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------

  localparam int PACKET        = STREAMS;
  localparam int POSITION_BITS = 7;
  localparam int FRAME_BITS    = 6;
  localparam int BUDGET_BITS   = 7;
  localparam int COUNT_BITS    = 5;
  localparam int STREAM_WORD   = 4;
  localparam int PACKET_WORD   = 2;

  localparam logic [POSITION_BITS-1:0] PARITY_FIRST  = POSITION_BITS'(FEC_SLOTS - 2);
  localparam logic [POSITION_BITS-1:0] PARITY_SECOND = POSITION_BITS'(FEC_SLOTS - 1);

  if (SLOTS_PER_ADVANCE != 4) begin : g_slots_check
    $error("slot_allocator supports SLOTS_PER_ADVANCE = 4 only");
  end

  // ----------------------------------------------------------------------
  // Active configuration
  // ----------------------------------------------------------------------

  logic [ENTRY_BITS*TABLE_ENTRIES-1:0] active_table;
  logic [STREAMS*RATE_BITS-1:0]        active_rates;

  always_ff @(posedge clk) begin
    if (free_reset) begin
      active_table <= {TABLE_ENTRIES{ENTRY_UNUSED}};
      active_rates <= '0;
    end else if (commit_apply && !datapath_reset) begin
      active_table <= pending_table;
      active_rates <= pending_rates;
    end
  end

  // ======================================================================
  // Lookahead stage P
  // ======================================================================

  // Stage P holds the table lookups, slot kinds and header budgets of the
  // advance that stage G grants next, so that the grant loop starts from
  // flip-flops. During datapath_reset it is loaded with the first advance
  // of the restart, which the first advance edge after the reset grants.
  // The start of the advance after it is kept with its parity and frame-end
  // compares already made.

  logic [POSITION_BITS-1:0] next_position;
  logic [FRAME_BITS-1:0]    next_frame_slot;
  logic [S-1:0]             next_first_parity;
  logic [S-1:0]             next_second_parity;
  logic [S-1:0]             next_frame_end;
  logic [POSITION_BITS-1:0] start_position;
  logic [FRAME_BITS-1:0]    start_frame_slot;
  logic [S-1:0]             start_first_parity;
  logic [S-1:0]             start_second_parity;
  logic [S-1:0]             start_frame_end;

  always_comb begin
    start_position      = next_position;
    start_frame_slot    = next_frame_slot;
    start_first_parity  = next_first_parity;
    start_second_parity = next_second_parity;
    start_frame_end     = next_frame_end;
    if (datapath_reset) begin
      start_position      = '0;
      start_frame_slot    = '0;
      start_first_parity  = '0;
      start_second_parity = '0;
      start_frame_end     = S'(1);
    end
  end

  // Slot positions of the advance
  logic [S-1:0]      position_active;
  logic [S-1:0]      position_first_parity;
  logic [S-1:0]      position_second_parity;
  logic [S-1:0]      position_frame;
  logic [S-1:0][1:0] frame_offset;
  logic [S-1:0]      position_header;
  logic [2:0]        frame_positions;

  always_comb begin
    position_active[0] = 1'b1;
    position_active[1] = active_lanes[1] | active_lanes[2];
    position_active[2] = active_lanes[2];
    position_active[3] = active_lanes[2];

    for (int j = 0; j < S; j++) begin
      position_first_parity[j]  = position_active[j] & start_first_parity[j];
      position_second_parity[j] = position_active[j] & start_second_parity[j];
      position_frame[j]         = position_active[j] & ~start_first_parity[j] & ~start_second_parity[j];
    end

    frame_positions = '0;
    for (int j = 0; j < S; j++) begin
      frame_offset[j] = 2'(frame_positions);
      frame_positions = frame_positions + 3'(position_frame[j]);
    end

    for (int j = 0; j < S; j++) begin
      position_header[j] = position_frame[j] & start_frame_end[frame_offset[j]];
    end
  end

  // The commit request is sampled with the lookups of the advance it would
  // apply to, one advance edge ahead, and that advance then uses the pending
  // copy throughout. commit_apply is therefore a flip-flop.
  logic p_commit;
  logic commit_next;
  logic use_pending;

  assign commit_next = commit_request & position_header[0];
  assign use_pending = p_commit | commit_next;

  // Table window of four consecutive frame slots
  logic [ENTRY_BITS*TABLE_ENTRIES-1:0] lookup_table;
  logic [STREAMS*RATE_BITS-1:0]        lookup_rates;
  logic [FRAME_SLOTS-1:0][2:0]         frame_entry;
  logic [S-1:0][2:0]                   window_entry;

  assign lookup_table = use_pending ? pending_table : active_table;
  assign lookup_rates = use_pending ? pending_rates : active_rates;

  always_comb begin
    frame_entry[0] = ENTRY_UNUSED;
    for (int slot = 1; slot < FRAME_SLOTS; slot++) begin
      frame_entry[slot] = lookup_table[ENTRY_BITS*(slot-1) +: ENTRY_BITS];
    end
  end

  always_comb begin
    for (int i = 0; i < S; i++) begin
      logic [FRAME_SLOTS-1:0][2:0] rotated;
      for (int slot = 0; slot < FRAME_SLOTS; slot++) begin
        rotated[slot] = frame_entry[(slot + i) % FRAME_SLOTS];
      end
      window_entry[i] = rotated[start_frame_slot];
    end
  end

  // Sources, ranks and counts
  logic [S-1:0][2:0] position_source;
  logic [S-1:0]      position_after;
  logic [S-1:0][1:0] position_rank;
  logic [S-1:0][1:0] position_before;
  logic [STREAMS-1:0][2:0] stream_before;
  logic [STREAMS-1:0][1:0] stream_after;

  always_comb begin
    for (int j = 0; j < S; j++) begin
      logic [2:0] entry;
      entry = window_entry[frame_offset[j]];
      if (position_frame[j] && !position_header[j] && entry <= ENTRY_PACKET) begin
        position_source[j] = entry;
      end else begin
        position_source[j] = SOURCE_CONTROL;
      end
    end

    for (int j = 0; j < S; j++) begin
      position_after[j] = |(position_header & S'((1 << j) - 1));
    end

    // Stream ranks restart after a header, packet ranks run over the advance
    for (int j = 0; j < S; j++) begin
      position_rank[j]   = '0;
      position_before[j] = '0;
      for (int i = 0; i < j; i++) begin
        if (position_source[i] == position_source[j]) begin
          if (position_after[i] == position_after[j] || position_source[j] == SOURCE_PACKET) begin
            position_rank[j] = position_rank[j] + 2'd1;
          end
          if (!position_after[i]) begin
            position_before[j] = position_before[j] + 2'd1;
          end
        end
      end
    end

    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_before[stream] = '0;
      stream_after[stream]  = '0;
      for (int j = 0; j < S; j++) begin
        if (position_source[j] == 3'(stream)) begin
          if (position_after[j]) begin
            stream_after[stream] = stream_after[stream] + 2'd1;
          end else begin
            stream_before[stream] = stream_before[stream] + 3'd1;
          end
        end
      end
    end
  end

  // Header budgets
  logic [STREAMS-1:0][15:0]            accumulator;
  logic [STREAMS-1:0][15:0]            accumulator_sum;
  logic [STREAMS-1:0][BUDGET_BITS-1:0] header_budget;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      logic [16:0] sum;
      logic [5:0]  whole;
      sum                     = {1'b0, accumulator[stream]} + {1'b0, lookup_rates[RATE_BITS*stream +: 16]};
      whole                   = lookup_rates[RATE_BITS*stream + 16 +: 6];
      accumulator_sum[stream] = sum[15:0];
      header_budget[stream]   = BUDGET_BITS'(whole) + BUDGET_BITS'(sum[16]);
    end
  end

  // Stage P registers
  slot_kind_t [S-1:0]                  p_kind;
  logic [S-1:0]                        p_header;
  logic [S-1:0][2:0]                   p_source;
  logic [S-1:1]                        p_after;
  logic                                p_rank_second;
  logic                                p_before_second;
  logic [S-1:2][1:0]                   p_rank;
  logic [S-1:2][1:0]                   p_before;
  logic [STREAMS-1:0][2:0]             p_stream_before;
  logic [STREAMS-1:0][1:0]             p_stream_after;
  logic [STREAMS-1:0][BUDGET_BITS-1:0] p_budget;
  logic [STREAMS-1:0][15:0]            p_accumulator;
  logic                                p_has_header;

  always_ff @(posedge clk) begin
    for (int j = 0; j < S; j++) begin
      if (position_first_parity[j]) begin
        p_kind[j] <= KIND_PARITY_FIRST;
      end else if (position_second_parity[j]) begin
        p_kind[j] <= KIND_PARITY_SECOND;
      end else begin
        p_kind[j] <= KIND_FRAME;
      end
    end
    p_header        <= position_header;
    p_source        <= position_source;
    p_after         <= position_after[S-1:1];
    p_rank_second   <= position_rank[1][0];
    p_before_second <= position_before[1][0];
    p_rank          <= position_rank[S-1:2];
    p_before        <= position_before[S-1:2];
    p_stream_before <= stream_before;
    p_stream_after  <= stream_after;
    p_budget        <= header_budget;
    p_accumulator   <= accumulator_sum;
    p_has_header    <= |position_header;
    p_commit        <= commit_next;
  end

  // Start of the following advance
  logic [POSITION_BITS:0]   position_sum;
  logic [POSITION_BITS-1:0] position_step;
  logic [FRAME_BITS-1:0]    frame_slot_step;

  always_comb begin
    position_sum = {1'b0, start_position} + {5'd0, active_lanes};
    if (position_sum >= 8'(FEC_SLOTS)) begin
      position_step = POSITION_BITS'(position_sum - 8'(FEC_SLOTS));
    end else begin
      position_step = POSITION_BITS'(position_sum);
    end
    frame_slot_step = start_frame_slot + FRAME_BITS'(frame_positions);
  end

  always_ff @(posedge clk) begin
    next_position   <= position_step;
    next_frame_slot <= frame_slot_step;
    for (int j = 0; j < S; j++) begin
      next_first_parity[j]  <= position_step == PARITY_FIRST - POSITION_BITS'(j);
      next_second_parity[j] <= position_step == PARITY_SECOND - POSITION_BITS'(j);
      next_frame_end[j]     <= frame_slot_step == FRAME_BITS'(-j);
    end
  end

  assign commit_apply = p_commit;

  // ======================================================================
  // Grant stage G
  // ======================================================================

  logic [STREAMS-1:0][BUDGET_BITS-1:0] remaining;
  logic [SOURCES-1:0][COUNT_BITS-1:0]  source_count;
  logic [7:0]                          sequence_number;

  // Thresholds against the slot ranks of the advance
  logic [STREAMS-1:0][S-1:0] remaining_above;
  logic [STREAMS-1:0][S-1:0] budget_above;
  logic [SOURCES-1:0][S-1:0] count_above;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int t = 0; t < S; t++) begin
        remaining_above[stream][t] = remaining[stream] > BUDGET_BITS'(t);
        budget_above[stream][t]    = p_budget[stream] > BUDGET_BITS'(t);
      end
    end
    for (int source = 0; source < SOURCES; source++) begin
      for (int t = 0; t < S; t++) begin
        count_above[source][t] = !source_reset[source] && source_count[source] > COUNT_BITS'(t);
      end
    end
  end

  // Position 0 has no earlier position in its advance, and position 1 has
  // one at most, so its rank and count keep one bit.
  logic [S-1:0]      slot_after;
  logic [S-1:0][1:0] slot_rank;
  logic [S-1:0][1:0] slot_before;

  assign slot_after  = {p_after, 1'b0};
  assign slot_rank   = {p_rank, 1'b0, p_rank_second, 2'd0};
  assign slot_before = {p_before, 1'b0, p_before_second, 2'd0};

  // Grants of each slot position
  logic [S-1:0]      slot_granted;
  logic [S-1:0]      slot_data;
  logic [S-1:0]      slot_underrun;
  logic [S-1:0][1:0] slot_index;

  always_comb begin
    for (int j = 0; j < S; j++) begin
      slot_granted[j] = 1'b0;
      slot_data[j]    = 1'b0;
      slot_index[j]   = slot_rank[j];
      for (int stream = 0; stream < STREAMS; stream++) begin
        logic [1:0] granted_before;
        logic [1:0] earlier;
        granted_before = '0;
        for (int t = 0; t < S - 1; t++) begin
          if (slot_before[j] > 2'(t) && remaining_above[stream][t]) begin
            granted_before = granted_before + 2'd1;
          end
        end
        earlier = slot_after[j] ? granted_before + slot_rank[j] : slot_rank[j];
        if (p_source[j] == 3'(stream)) begin
          slot_granted[j] = slot_after[j] ? budget_above[stream][slot_rank[j]] : remaining_above[stream][slot_rank[j]];
          slot_data[j]    = slot_granted[j] & count_above[stream][earlier];
          slot_index[j]   = earlier;
        end
      end
      if (p_source[j] == SOURCE_PACKET) begin
        slot_data[j] = !slot_rank[j][1] && count_above[PACKET][slot_rank[j]];
      end
      slot_underrun[j] = slot_granted[j] & ~slot_data[j];
    end
  end

  // Takes, budgets and underruns of each stream
  logic [SOURCES-1:0][2:0]             source_take;
  logic [STREAMS-1:0][2:0]             stream_underrun;
  logic [STREAMS-1:0][BUDGET_BITS-1:0] remaining_next;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      source_take[source] = '0;
      for (int j = 0; j < S; j++) begin
        if (p_source[j] == 3'(source) && slot_data[j]) begin
          source_take[source] = source_take[source] + 3'd1;
        end
      end
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      logic [BUDGET_BITS-1:0] budget;
      logic [2:0]             used;
      stream_underrun[stream] = '0;
      for (int j = 0; j < S; j++) begin
        if (p_source[j] == 3'(stream) && slot_underrun[j]) begin
          stream_underrun[stream] = stream_underrun[stream] + 3'd1;
        end
      end
      budget = p_has_header ? p_budget[stream] : remaining[stream];
      used   = p_has_header ? 3'(p_stream_after[stream]) : p_stream_before[stream];
      remaining_next[stream] = (budget > BUDGET_BITS'(used)) ? budget - BUDGET_BITS'(used) : '0;
    end
  end

  // Budget and frame state
  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      remaining       <= '0;
      accumulator     <= '0;
      sequence_number <= '0;
      frame_count     <= '0;
    end else begin
      remaining <= remaining_next;
      if (p_has_header) begin
        accumulator     <= p_accumulator;
        sequence_number <= sequence_number + 8'd1;
        frame_count     <= frame_count + 32'd1;
      end
    end
  end

  // Source byte counts, in slots
  always_ff @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (datapath_reset || source_reset[stream]) begin
        source_count[stream] <= '0;
      end else begin
        source_count[stream] <= source_count[stream]
                                + (stream_pop[stream] ? COUNT_BITS'(STREAM_WORD) : '0)
                                - COUNT_BITS'(source_take[stream]);
      end
    end
    if (datapath_reset || source_reset[PACKET]) begin
      source_count[PACKET] <= '0;
    end else begin
      source_count[PACKET] <= source_count[PACKET]
                              + (packet_pop ? COUNT_BITS'(PACKET_WORD) : '0)
                              - COUNT_BITS'(source_take[PACKET]);
    end
  end

  // Underrun counters, one advance behind the grants
  logic [STREAMS-1:0][2:0] underrun_pending;

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      underrun_pending <= '0;
      underrun_count   <= '0;
    end else begin
      underrun_pending <= stream_underrun;
      for (int stream = 0; stream < STREAMS; stream++) begin
        underrun_count[stream] <= underrun_count[stream] + 32'(underrun_pending[stream]);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Stage G registers
  // ----------------------------------------------------------------------

  logic [S-1:0] header_at;
  logic [31:0]  header_word;

  // Position 0's index is always 0, since no earlier position shares it
  logic [S-1:0][2:0] select_source;
  logic [S-1:1][1:0] select_index;

  assign select[0] = '{source: select_source[0], index: 2'd0};
  for (genvar j = 1; j < S; j++) begin : g_select
    assign select[j] = '{source: select_source[j], index: select_index[j]};
  end

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      valid       <= 1'b0;
      header_at   <= '0;
      stream_take <= '0;
      packet_take <= '0;
      select_source <= {S{SOURCE_CONTROL}};
      select_index  <= '0;
      for (int j = 0; j < S; j++) begin
        tag[j] <= '{kind: KIND_FRAME, flag: 1'b0};
      end
    end else begin
      valid     <= 1'b1;
      header_at <= p_header;
      for (int j = 0; j < S; j++) begin
        select_source[j] <= slot_data[j] ? p_source[j] : SOURCE_CONTROL;
        tag[j]           <= '{kind: p_kind[j], flag: slot_data[j]};
      end
      for (int j = 1; j < S; j++) begin
        select_index[j] <= slot_data[j] ? slot_index[j] : 2'd0;
      end
      for (int stream = 0; stream < STREAMS; stream++) begin
        stream_take[stream] <= source_take[stream];
      end
      packet_take <= source_take[PACKET][1:0];
    end
  end

  // Header bytes: sequence number, then the timestamp from bit 0
  always_ff @(posedge clk) begin
    header_word <= {cycle_count, sequence_number};
  end

  always_comb begin
    for (int j = 0; j < S; j++) begin
      control_bytes[32*j +: 32] = header_at[j] ? header_word : 32'd0;
    end
  end

endmodule
