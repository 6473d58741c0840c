// ======================================================================
// lane_gearbox.sv
// Framed lane words to one 20-bit PHY word per cycle
// ======================================================================

module lane_gearbox (
  input  logic        clk,
  input  logic        datapath_reset,
  input  logic        absorb,
  input  logic [35:0] framed_word,
  input  logic        framed_header,
  input  logic        framed_valid,
  output logic [19:0] phy_word
);

  localparam int PHY_BITS    = 20;
  localparam int HELD_BITS   = 32;
  localparam int WORD_BITS   = 36;
  localparam int SPAN_BITS   = PHY_BITS + HELD_BITS;
  localparam int PHY_NIBBLES = PHY_BITS / 4;

  // ======================================================================
  // Gathering
  // ======================================================================

  // Words of 32 and 36 bits and sends of 20 keep the fill a whole number
  // of nibbles, at most 32 bits, so the fill counts nibbles. Held bits
  // above the fill are zero, which lets the arriving word join them by an
  // OR.

  logic [HELD_BITS-1:0] held;
  logic [3:0]           fill;
  logic [WORD_BITS-1:0] arriving;
  logic [3:0]           arriving_nibbles;
  logic [SPAN_BITS-1:0] shifted;
  logic [SPAN_BITS-1:0] gathered;
  logic [4:0]           total;

  // Invalid words as 32 zero bits
  assign arriving         = (absorb && framed_valid) ? framed_word : '0;
  assign arriving_nibbles = !absorb ? 4'd0 : framed_header ? 4'd9 : 4'd8;

  // A word arrives only below a fill of 20 bits
  always_comb begin
    case (fill[2:0])
      3'd0:    shifted = SPAN_BITS'(arriving);
      3'd1:    shifted = SPAN_BITS'(arriving) << 4;
      3'd2:    shifted = SPAN_BITS'(arriving) << 8;
      3'd3:    shifted = SPAN_BITS'(arriving) << 12;
      default: shifted = SPAN_BITS'(arriving) << 16;
    endcase
  end

  assign gathered = SPAN_BITS'(held) | shifted;
  assign total    = fill + arriving_nibbles;

  // ======================================================================
  // Held bits and PHY register
  // ======================================================================

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      held     <= '0;
      fill     <= '0;
      phy_word <= '0;
    end else begin
      held     <= gathered[SPAN_BITS-1:PHY_BITS];
      fill     <= (total > 5'(PHY_NIBBLES)) ? 4'(total - 5'(PHY_NIBBLES)) : 4'd0;
      phy_word <= gathered[PHY_BITS-1:0];
    end
  end

  // ======================================================================
  // Fill model check
  // ======================================================================

  // Held off until the reset has given the fill a known value
  assert property (@(posedge clk) disable iff (datapath_reset !== 1'b0) absorb |-> fill < 4'(PHY_NIBBLES))
    else $error("lane_gearbox: word absorbed at a fill of %0d bits", 4 * fill);

endmodule
