// ======================================================================
// stream_reader.sv
// Stream prefetch and the 16-byte window at the pointer
// ======================================================================

module stream_reader
  import dptx_pkg::*;
#(
  parameter int SLOTS_PER_ADVANCE = 4,
  localparam int LINK_BYTES       = 4 * SLOTS_PER_ADVANCE
) (
  input  logic                    clk,
  input  logic                    reset,
  output logic                    pop,
  input  logic [127:0]            read_data,
  input  logic [7:0]              words_held,
  output logic [8*LINK_BYTES-1:0] window,
  input  logic [2:0]              take
);

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------

  localparam int WORDS      = 4;
  localparam int WORD_SLOTS = 4;

  if (SLOTS_PER_ADVANCE != 4) begin : g_slots_check
    $error("stream_reader supports SLOTS_PER_ADVANCE = 4 only");
  end

  // ----------------------------------------------------------------------
  // Word queue
  // ----------------------------------------------------------------------

  // word[0] holds the pointer at slot offset. The word popped at the last
  // edge is on read_data and lands at this edge behind the kept words.

  logic [WORDS-1:0][127:0] word;
  logic [2:0]              held;
  logic [1:0]              offset;
  logic                    inflight;

  logic [2:0]              offset_sum;
  logic                    shift;
  logic [2:0]              kept;
  logic [2:0]              occupancy;

  always_comb begin
    offset_sum = {1'b0, offset} + take;
    shift      = offset_sum[2];
    kept       = held - 3'(shift);
    occupancy  = kept + 3'(inflight) + 3'(pop);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WORDS; i++) begin
      if (inflight && kept == 3'(i)) begin
        word[i] <= read_data;
      end else if (shift && i < WORDS - 1) begin
        word[i] <= word[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held     <= '0;
      offset   <= '0;
      inflight <= 1'b0;
    end else begin
      held     <= kept + 3'(inflight);
      offset   <= offset_sum[1:0];
      inflight <= pop;
    end
  end

  // ----------------------------------------------------------------------
  // Fetch
  // ----------------------------------------------------------------------

  // Pop is decided one edge ahead from registers, so the FIFO and the
  // allocator see a flop. It counts the word in flight, the word being
  // popped and the new one as held, and no take after this edge, so the
  // queue never overflows.

  always_ff @(posedge clk) begin
    if (reset) begin
      pop <= 1'b0;
    end else begin
      pop <= occupancy < 3'(WORDS) && words_held > 8'(pop);
    end
  end

  // ----------------------------------------------------------------------
  // Window
  // ----------------------------------------------------------------------

  logic [2*WORD_SLOTS-1:0][31:0] pair;

  assign pair = {word[1], word[0]};

  always_comb begin
    for (int i = 0; i < SLOTS_PER_ADVANCE; i++) begin
      window[32*i +: 32] = pair[i + 32'(offset)];
    end
  end

endmodule
