// ======================================================================
// lane_scrambler.sv
// Lane byte mapping and additive scrambler
// ======================================================================

module lane_scrambler #(
  parameter int LANE              = 0,
  parameter int SLOTS_PER_ADVANCE = 4
) (
  input  logic                                        clk,
  input  logic                                        datapath_reset,
  input  logic [2:0]                                  active_lanes,
  input  logic [32*SLOTS_PER_ADVANCE-1:0]             link_bytes,
  input  dptx_pkg::slot_tag_t [SLOTS_PER_ADVANCE-1:0] r_tag,
  input  logic                                        r_valid,
  output logic [31:0]                                 lane_bits,
  output logic                                        c_flag,
  output logic                                        c_valid
);

  import dptx_pkg::*;

  localparam int          STATE_BITS = 23;
  localparam int          WORD_BITS  = 32;
  localparam logic [22:0] SEED       = LANE_SEED[LANE];

  if (SLOTS_PER_ADVANCE != 4) begin : g_slots_check
    $error("lane_scrambler: SLOTS_PER_ADVANCE must be 4");
  end

  if (LANE < 0 || LANE >= LANES) begin : g_lane_check
    $error("lane_scrambler: LANE must be 0 to 3");
  end

  // ======================================================================
  // Scrambler maps, evaluated at elaboration
  // ======================================================================

  function automatic logic [STATE_BITS-1:0] scrambler_step(logic [STATE_BITS-1:0] register);
    return {register[21:0],
            register[22] ^ register[20] ^ register[15] ^ register[7] ^ register[4] ^ register[1]};
  endfunction

  function automatic logic [WORD_BITS-1:0][STATE_BITS-1:0] key_map();
    logic [WORD_BITS-1:0][STATE_BITS-1:0] map;
    logic [STATE_BITS-1:0]                register;
    map = '0;
    for (int column = 0; column < STATE_BITS; column++) begin
      register         = '0;
      register[column] = 1'b1;
      for (int step = 0; step < WORD_BITS; step++) begin
        map[step][column] = register[22];
        register          = scrambler_step(register);
      end
    end
    return map;
  endfunction

  function automatic logic [STATE_BITS-1:0][STATE_BITS-1:0] word_step_map();
    logic [STATE_BITS-1:0][STATE_BITS-1:0] map;
    logic [STATE_BITS-1:0]                 register;
    map = '0;
    for (int column = 0; column < STATE_BITS; column++) begin
      register         = '0;
      register[column] = 1'b1;
      for (int step = 0; step < WORD_BITS; step++) begin
        register = scrambler_step(register);
      end
      for (int row = 0; row < STATE_BITS; row++) begin
        map[row][column] = register[row];
      end
    end
    return map;
  endfunction

  localparam logic [WORD_BITS-1:0][STATE_BITS-1:0]  KEY_MAP       = key_map();
  localparam logic [STATE_BITS-1:0][STATE_BITS-1:0] WORD_STEP_MAP = word_step_map();

  // ======================================================================
  // Lane bytes
  // ======================================================================

  // Lane byte m is link byte m*L + LANE. Lanes 2 and 3 run at four lanes
  // only, and lane 1 at two or four.

  logic [WORD_BITS-1:0] lane_data;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      lane_data[8*index +: 8] = link_bytes[8*(4*index + LANE) +: 8];
    end
    if (LANE < 2 && active_lanes == 3'd2) begin
      for (int index = 0; index < 4; index++) begin
        lane_data[8*index +: 8] = link_bytes[8*(2*index + LANE) +: 8];
      end
    end
    if (LANE == 0 && active_lanes == 3'd1) begin
      lane_data = link_bytes[WORD_BITS-1:0];
    end
  end

  // ======================================================================
  // Scrambler
  // ======================================================================

  logic [STATE_BITS-1:0] state;
  logic [STATE_BITS-1:0] next_state;
  logic [WORD_BITS-1:0]  key;

  always_comb begin
    for (int row = 0; row < WORD_BITS; row++) begin
      key[row] = ^(KEY_MAP[row] & state);
    end
    for (int row = 0; row < STATE_BITS; row++) begin
      next_state[row] = ^(WORD_STEP_MAP[row] & state);
    end
  end

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      state <= SEED;
    end else if (r_valid) begin
      state <= next_state;
    end
  end

  // ======================================================================
  // Stage C register
  // ======================================================================

  always_ff @(posedge clk) begin
    lane_bits <= lane_data ^ key;
    c_flag    <= r_tag[LANE].flag;
  end

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= r_valid;
    end
  end

endmodule
