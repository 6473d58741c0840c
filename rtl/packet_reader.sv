// ======================================================================
// packet_reader.sv
// Packet prefetch and the 8-byte window at the pointer
// ======================================================================

module packet_reader (
  input  logic        clk,
  input  logic        reset,
  output logic        pop,
  input  logic [63:0] read_data,
  input  logic [6:0]  words_held,
  output logic [63:0] window,
  input  logic [1:0]  take
);

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------

  localparam int WORDS      = 4;
  localparam int WORD_SLOTS = 2;

  // ----------------------------------------------------------------------
  // Word queue
  // ----------------------------------------------------------------------

  logic [WORDS-1:0][63:0] word;
  logic [2:0]             held;
  logic                   offset;
  logic                   inflight;

  logic [1:0]             offset_sum;
  logic                   shift;
  logic [2:0]             kept;
  logic [2:0]             occupancy;

  always_comb begin
    offset_sum = {1'b0, offset} + take;
    shift      = offset_sum[1];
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
      offset   <= 1'b0;
      inflight <= 1'b0;
    end else begin
      held     <= kept + 3'(inflight);
      offset   <= offset_sum[0];
      inflight <= pop;
    end
  end

  // ----------------------------------------------------------------------
  // Fetch
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      pop <= 1'b0;
    end else begin
      pop <= occupancy < 3'(WORDS) && words_held > 7'(pop);
    end
  end

  // ----------------------------------------------------------------------
  // Window
  // ----------------------------------------------------------------------

  logic [2*WORD_SLOTS-1:0][31:0] pair;

  assign pair = {word[1], word[0]};

  always_comb begin
    for (int i = 0; i < WORD_SLOTS; i++) begin
      window[32*i +: 32] = pair[i + 32'(offset)];
    end
  end

endmodule
