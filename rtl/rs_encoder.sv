// ======================================================================
// rs_encoder.sv
// RS(254,250) encoder for one byte phase
// ======================================================================

module rs_encoder #(
  parameter int PHASE             = 0,
  parameter int SLOTS_PER_ADVANCE = 4
) (
  input  logic                                        clk,
  input  logic                                        datapath_reset,
  input  logic [2:0]                                  active_lanes,
  input  logic [16*SLOTS_PER_ADVANCE-1:0]             data_bytes,
  input  dptx_pkg::slot_tag_t [SLOTS_PER_ADVANCE-1:0] x2_tag,
  input  logic                                        x2_valid,
  output logic [16*SLOTS_PER_ADVANCE-1:0]             coded_bytes,
  output dptx_pkg::slot_tag_t [SLOTS_PER_ADVANCE-1:0] r_tag,
  output logic                                        r_valid
);

  import dptx_pkg::*;

  localparam int STATE_BITS = 32;
  localparam int SLOT_BITS  = 16;
  localparam int MAP_INPUTS = STATE_BITS + SLOT_BITS * SLOTS_PER_ADVANCE;

  typedef logic [STATE_BITS-1:0][MAP_INPUTS-1:0] state_map_t;

  if (SLOTS_PER_ADVANCE != 4) begin : g_slots_check
    $error("rs_encoder: SLOTS_PER_ADVANCE must be 4");
  end

  if (PHASE != 0 && PHASE != 1) begin : g_phase_check
    $error("rs_encoder: PHASE must be 0 or 1");
  end

  // ======================================================================
  // Code arithmetic, evaluated at elaboration
  // ======================================================================

  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    product = '0;
    for (int index = 7; index >= 0; index--) begin
      product = {product[6:0], 1'b0} ^ (product[7] ? 8'h1D : 8'h00);
      if (b[index]) begin
        product = product ^ a;
      end
    end
    return product;
  endfunction

  // Register r3 r2 r1 r0 with r3 in the top byte
  function automatic logic [STATE_BITS-1:0] byte_step(logic [STATE_BITS-1:0] register, logic [7:0] data);
    logic [7:0] feedback;
    feedback = data ^ register[31:24];
    return {register[23:16] ^ gf_multiply(feedback, 8'h0F),
            register[15:8]  ^ gf_multiply(feedback, 8'h36),
            register[7:0]   ^ gf_multiply(feedback, 8'h78),
            gf_multiply(feedback, 8'h40)};
  endfunction

  // Map columns are {slot 3, slot 2, slot 1, slot 0, state}, and the low
  // byte of a slot enters first.
  function automatic state_map_t prefix_map(int slots);
    state_map_t             map;
    logic [MAP_INPUTS-1:0]  unit;
    logic [STATE_BITS-1:0]  register;
    map = '0;
    for (int column = 0; column < MAP_INPUTS; column++) begin
      unit         = '0;
      unit[column] = 1'b1;
      register     = unit[STATE_BITS-1:0];
      for (int slot = 0; slot < slots; slot++) begin
        register = byte_step(register, unit[STATE_BITS + SLOT_BITS*slot     +: 8]);
        register = byte_step(register, unit[STATE_BITS + SLOT_BITS*slot + 8 +: 8]);
      end
      for (int row = 0; row < STATE_BITS; row++) begin
        map[row][column] = register[row];
      end
    end
    return map;
  endfunction

  function automatic logic [STATE_BITS-1:0] apply_map(state_map_t map, logic [MAP_INPUTS-1:0] inputs);
    logic [STATE_BITS-1:0] result;
    for (int row = 0; row < STATE_BITS; row++) begin
      result[row] = ^(map[row] & inputs);
    end
    return result;
  endfunction

  localparam state_map_t PREFIX_MAP1 = prefix_map(1);
  localparam state_map_t PREFIX_MAP2 = prefix_map(2);
  localparam state_map_t PREFIX_MAP3 = prefix_map(3);
  localparam state_map_t PREFIX_MAP4 = prefix_map(4);

  // ======================================================================
  // Slot kinds
  // ======================================================================

  logic [STATE_BITS-1:0] state;
  logic [SLOT_BITS-1:0]  slot_data [4];
  logic [3:0]            frame;
  logic [3:0]            first;
  logic [3:0]            second;
  logic                  lanes_four;
  logic                  lanes_two;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_data[slot] = data_bytes[SLOT_BITS*slot +: SLOT_BITS];
      frame[slot]     = x2_tag[slot].kind == KIND_FRAME;
      first[slot]     = x2_tag[slot].kind == KIND_PARITY_FIRST;
      second[slot]    = x2_tag[slot].kind == KIND_PARITY_SECOND;
    end
  end

  assign lanes_four = active_lanes == 3'd4;
  assign lanes_two  = active_lanes == 3'd2;

  // ======================================================================
  // Prefix states
  // ======================================================================

  // after_N is the register after the first N slot positions, all taken as
  // frame slots. The inputs of after_1, after_2 and after_4 are masked so
  // that a second parity position clears what lies before it. Wherever one
  // of them serves as a parity source, its slots are frame slots and the
  // masks are open.

  logic [MAP_INPUTS-1:0] inputs1;
  logic [MAP_INPUTS-1:0] inputs2;
  logic [MAP_INPUTS-1:0] inputs3;
  logic [MAP_INPUTS-1:0] inputs4;
  logic [STATE_BITS-1:0] after_1;
  logic [STATE_BITS-1:0] after_2;
  logic [STATE_BITS-1:0] after_3;
  logic [STATE_BITS-1:0] after_4;

  always_comb begin
    inputs1 = '0;
    inputs1[0 +: STATE_BITS]                        = second[0] ? '0 : state;
    inputs1[STATE_BITS +: SLOT_BITS]                = frame[0] ? slot_data[0] : '0;

    inputs2 = '0;
    inputs2[0 +: STATE_BITS]                        = (|second[1:0]) ? '0 : state;
    inputs2[STATE_BITS +: SLOT_BITS]                = (frame[0] && !second[1]) ? slot_data[0] : '0;
    inputs2[STATE_BITS + SLOT_BITS +: SLOT_BITS]    = frame[1] ? slot_data[1] : '0;

    inputs3 = '0;
    inputs3[0 +: STATE_BITS]                        = state;
    inputs3[STATE_BITS +: 3*SLOT_BITS]              = {slot_data[2], slot_data[1], slot_data[0]};

    inputs4 = '0;
    inputs4[0 +: STATE_BITS]                        = (|second) ? '0 : state;
    inputs4[STATE_BITS +: SLOT_BITS]                = (frame[0] && !(|second[3:1])) ? slot_data[0] : '0;
    inputs4[STATE_BITS + SLOT_BITS +: SLOT_BITS]    = (frame[1] && !(|second[3:2])) ? slot_data[1] : '0;
    inputs4[STATE_BITS + 2*SLOT_BITS +: SLOT_BITS]  = (frame[2] && !second[3]) ? slot_data[2] : '0;
    inputs4[STATE_BITS + 3*SLOT_BITS +: SLOT_BITS]  = frame[3] ? slot_data[3] : '0;
  end

  assign after_1 = apply_map(PREFIX_MAP1, inputs1);
  assign after_2 = apply_map(PREFIX_MAP2, inputs2);
  assign after_3 = apply_map(PREFIX_MAP3, inputs3);
  assign after_4 = apply_map(PREFIX_MAP4, inputs4);

  // ======================================================================
  // Next register
  // ======================================================================

  // A first parity position in the last used slot holds the register into
  // the next advance, and a second one there leaves it zero.

  logic [STATE_BITS-1:0] next_state;

  always_comb begin
    if (lanes_four) begin
      next_state = first[3] ? after_3 : after_4;
    end else if (lanes_two) begin
      next_state = first[1] ? after_1 : after_2;
    end else begin
      next_state = first[0] ? state : after_1;
    end
  end

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      state <= '0;
    end else if (x2_valid) begin
      state <= next_state;
    end
  end

  // ======================================================================
  // Parity insertion
  // ======================================================================

  // A first parity position sends r3 r2 of the register before it, and a
  // second one sends r1 r0 of the register held since the first.

  logic [STATE_BITS-1:0]           first_source  [4];
  logic [STATE_BITS-1:0]           second_source [4];
  logic [16*SLOTS_PER_ADVANCE-1:0] coded;

  assign first_source[0]  = state;
  assign first_source[1]  = after_1;
  assign first_source[2]  = after_2;
  assign first_source[3]  = after_3;
  assign second_source[0] = state;
  assign second_source[1] = state;
  assign second_source[2] = after_1;
  assign second_source[3] = after_2;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      if (first[slot]) begin
        coded[SLOT_BITS*slot +: SLOT_BITS] = {first_source[slot][23:16], first_source[slot][31:24]};
      end else if (second[slot]) begin
        coded[SLOT_BITS*slot +: SLOT_BITS] = {second_source[slot][7:0], second_source[slot][15:8]};
      end else begin
        coded[SLOT_BITS*slot +: SLOT_BITS] = slot_data[slot];
      end
    end
  end

  // ======================================================================
  // Stage R register
  // ======================================================================

  always_ff @(posedge clk) begin
    coded_bytes <= coded;
    r_tag       <= x2_tag;
  end

  always_ff @(posedge clk) begin
    if (datapath_reset) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= x2_valid;
    end
  end

endmodule
