// ======================================================================
// lane_framer.sv
// Sync header ahead of each lane block
// ======================================================================

module lane_framer #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        datapath_reset,
  input  logic [31:0] lane_bits,
  input  logic        c_flag,
  input  logic        c_valid,
  input  logic        r_flag,
  input  logic        x2_flag,
  input  logic        x1_flag,
  output logic [35:0] framed_word,
  output logic        framed_header,
  output logic        framed_valid
);

  import dptx_pkg::*;

  if (LANE < 0 || LANE >= LANES) begin : g_lane_check
    $error("lane_framer: LANE must be 0 to 3");
  end

  // ======================================================================
  // Block position
  // ======================================================================

  logic [1:0] block_advance;
  logic       block_start;

  assign block_start = block_advance == 2'd0;

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      block_advance <= 2'd0;
    end else if (c_valid) begin
      block_advance <= block_advance + 2'd1;
    end
  end

  // ======================================================================
  // Stage F register
  // ======================================================================

  // Header bit a is the flag of advance a of the block, which stages C, R,
  // X2 and X1 hold when stage C holds advance 0. The word of an invalid
  // advance is left as it comes, since the gearbox takes it as zeros.

  always_ff @(posedge clk) begin
    if (block_start) begin
      framed_word <= {lane_bits, x1_flag, x2_flag, r_flag, c_flag};
    end else begin
      framed_word <= {4'b0000, lane_bits};
    end
  end

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      framed_header <= 1'b0;
      framed_valid  <= 1'b0;
    end else begin
      framed_header <= c_valid && block_start;
      framed_valid  <= c_valid;
    end
  end

endmodule
