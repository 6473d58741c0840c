// ======================================================================
// advance_control.sv
// Advance decisions, gate replicas and the cycle counter
// ======================================================================

module advance_control
  import dptx_pkg::*;
#(
  parameter int SLOTS_PER_ADVANCE = 4
) (
  input  logic                      clk,
  input  logic                      free_reset,
  input  logic                      commit_apply,
  input  logic [2:0]                commit_lanes,
  output logic                      datapath_reset,
  output logic [2:0]                active_lanes,
  output logic [LANES-1:0]          lane_active,
  output logic                      advance,
  output logic                      absorb,
  output logic [GATES-1:0]          gate_enable,
  output logic [TIMESTAMP_BITS-1:0] cycle_count
);

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------

  // The fill is counted in nibbles, since the PHY word, the lane word
  // and the sync header are all whole nibbles
  localparam int PHY_NIBBLES    = 5;
  localparam int WORD_NIBBLES   = 8;
  localparam int HEADER_NIBBLES = 1;
  localparam int FILL_BITS      = 4;
  localparam int FREE_HOLD      = 2;
  localparam int RESTART_HOLD   = 7;

  // Advance index of the first valid word at stage F, and the wrap of the
  // lane block that follows it
  localparam logic [3:0] INDEX_FIRST       = 4'd1;
  localparam logic [3:0] INDEX_BLOCK_START = 4'(FRONT_STAGES);
  localparam logic [3:0] INDEX_BLOCK_END   = 4'(FRONT_STAGES + 3);

  if (SLOTS_PER_ADVANCE != 4) begin : g_slots_check
    $error("advance_control supports SLOTS_PER_ADVANCE = 4 only");
  end

  // ----------------------------------------------------------------------
  // Reset sequencing
  // ----------------------------------------------------------------------

  // reset_lead runs one cycle ahead of datapath_reset, so that the replicas,
  // loaded from it at the same edge as datapath_reset, hold every gate open
  // in exactly the cycles in which datapath_reset is high. FREE_HOLD keeps
  // datapath_reset high for FREE_HOLD + 2 = 4 cycles after free_reset ends,
  // RESTART_HOLD for RESTART_HOLD + 1 = 8 cycles after a lane-count restart.

  logic       reset_lead;
  logic [2:0] hold_count;
  logic       lane_change;
  logic       restart;

  assign lane_change = commit_lanes != active_lanes;
  assign restart     = commit_apply & advance & lane_change;

  always_ff @(posedge clk) begin
    if (free_reset) begin
      reset_lead <= 1'b1;
      hold_count <= 3'(FREE_HOLD);
    end else if (restart) begin
      reset_lead <= 1'b1;
      hold_count <= 3'(RESTART_HOLD);
    end else begin
      reset_lead <= hold_count != 3'd0;
      if (hold_count != 3'd0) begin
        hold_count <= hold_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    datapath_reset <= reset_lead;
  end

  // ----------------------------------------------------------------------
  // Active lane count
  // ----------------------------------------------------------------------

  logic [LANES-1:0] lane_mask;

  always_ff @(posedge clk) begin
    if (free_reset) begin
      active_lanes <= 3'd4;
    end else if (commit_apply && advance) begin
      active_lanes <= commit_lanes;
    end
  end

  always_comb begin
    lane_mask[0] = 1'b1;
    lane_mask[1] = active_lanes[1] | active_lanes[2];
    lane_mask[2] = active_lanes[2];
    lane_mask[3] = active_lanes[2];
  end

  always_ff @(posedge clk) begin
    lane_active <= reset_lead ? '0 : lane_mask;
  end

  // ----------------------------------------------------------------------
  // Gearbox fill model
  // ----------------------------------------------------------------------

  // model_fill is the gearbox fill after the edge two cycles ahead and
  // advance_lead says whether that edge is an advance edge. An edge
  // advances when the fill after it is below 20 bits, because the word it
  // loads into stage F reaches the gearbox only at the next edge. The fill
  // then stays within 0 to 35 bits and never needs a floor.

  logic [FILL_BITS-1:0] model_fill;
  logic                 advance_lead;
  logic [3:0]           word_index;
  logic [FILL_BITS-1:0] word_nibbles;
  logic [FILL_BITS-1:0] fill_next;

  always_comb begin
    word_nibbles = (word_index == INDEX_BLOCK_START) ? FILL_BITS'(WORD_NIBBLES + HEADER_NIBBLES)
                                                     : FILL_BITS'(WORD_NIBBLES);
    fill_next    = model_fill + (advance_lead ? word_nibbles : '0) - FILL_BITS'(PHY_NIBBLES);
  end

  always_ff @(posedge clk) begin
    if (reset_lead) begin
      model_fill   <= '0;
      advance_lead <= 1'b1;
      word_index   <= INDEX_FIRST;
    end else begin
      model_fill   <= fill_next;
      advance_lead <= fill_next < FILL_BITS'(PHY_NIBBLES);
      if (advance_lead) begin
        word_index <= (word_index == INDEX_BLOCK_END) ? INDEX_BLOCK_START : word_index + 4'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Advance and absorb
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    advance <= advance_lead & ~reset_lead;
    absorb  <= advance;
  end

  // ----------------------------------------------------------------------
  // Gate replicas
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int gate = 0; gate < GATE_LANE_FRONT0; gate++) begin
      gate_enable[gate] <= reset_lead | advance_lead;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      gate_enable[GATE_LANE_FRONT0 + lane] <= reset_lead | (advance_lead & lane_mask[lane]);
    end
    for (int lane = 1; lane < LANES; lane++) begin
      gate_enable[GATE_LANE_GEAR1 + lane - 1] <= reset_lead | lane_mask[lane];
    end
  end

  // ----------------------------------------------------------------------
  // Cycle counter
  // ----------------------------------------------------------------------

  // free_reset comes from two flip-flops behind ls_rst_n, so it is last
  // high in the cycle ending at the first edge after the one that samples
  // ls_rst_n high. The counter is therefore 0 after that first edge and
  // n - 1 after the n-th, with no offset to add.

  always_ff @(posedge clk) begin
    if (free_reset) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

endmodule
