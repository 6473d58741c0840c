// ======================================================================
// dptx.sv
// DisplayPort 128b/132b main-link transmitter top
// ======================================================================

module dptx #(
  parameter int SLOTS_PER_ADVANCE = 4
) (
  input  logic          ls_clk,
  input  logic          disp_clk,
  input  logic          reg_clk,
  input  logic          ls_rst_n,
  input  logic          disp_rst_n,
  input  logic          reg_rst_n,
  input  logic          stream0_valid,
  output logic          stream0_ready,
  input  logic [127:0]  stream0_data,
  input  logic          stream1_valid,
  output logic          stream1_ready,
  input  logic [127:0]  stream1_data,
  input  logic          stream2_valid,
  output logic          stream2_ready,
  input  logic [127:0]  stream2_data,
  input  logic          stream3_valid,
  output logic          stream3_ready,
  input  logic [127:0]  stream3_data,
  input  logic          packet_valid,
  output logic          packet_ready,
  input  logic [63:0]   packet_data,
  input  logic          csr_req,
  input  logic          csr_write,
  input  logic [7:0]    csr_addr,
  input  logic [31:0]   csr_wdata,
  output logic          csr_ack,
  output logic [31:0]   csr_rdata,
  output logic [19:0]   phy0_word,
  output logic [19:0]   phy1_word,
  output logic [19:0]   phy2_word,
  output logic [19:0]   phy3_word,
  output logic [3:0]    phy_lane_active,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  import dptx_pkg::*;

  localparam int S          = SLOTS_PER_ADVANCE;
  localparam int LINK_BYTES = 4 * S;

  // One, two and four lanes all carry whole slots only at S = 4
  if (SLOTS_PER_ADVANCE != 4) begin : g_slots_check
    $fatal(1, "dptx: SLOTS_PER_ADVANCE must be 4, not %0d", SLOTS_PER_ADVANCE);
  end

  // ======================================================================
  // Resets
  // ======================================================================

  logic free_reset;
  logic disp_reset;
  logic reg_reset;

  reset_sync u_reset_ls (
    .clk        (ls_clk),
    .reset_n_in (ls_rst_n),
    .reset      (free_reset)
  );

  reset_sync u_reset_disp (
    .clk        (disp_clk),
    .reset_n_in (disp_rst_n),
    .reset      (disp_reset)
  );

  reset_sync u_reset_reg (
    .clk        (reg_clk),
    .reset_n_in (reg_rst_n),
    .reset      (reg_reset)
  );

  // ======================================================================
  // Advance control
  // ======================================================================

  logic               datapath_reset;
  logic               commit_apply;
  logic [2:0]         active_lanes;
  logic [3:0]         lane_active;
  logic               advance;
  logic               absorb;
  logic [GATES-1:0]   gate_enable;
  logic [23:0]        cycle_count;
  logic [3*63-1:0]    pending_table;
  logic [4*22-1:0]    pending_rates;
  logic [2:0]         pending_lanes;

  advance_control #(
    .SLOTS_PER_ADVANCE (SLOTS_PER_ADVANCE)
  ) u_advance_control (
    .clk            (ls_clk),
    .free_reset     (free_reset),
    .commit_apply   (commit_apply),
    .commit_lanes   (pending_lanes),
    .datapath_reset (datapath_reset),
    .active_lanes   (active_lanes),
    .lane_active    (lane_active),
    .advance        (advance),
    .absorb         (absorb),
    .gate_enable    (gate_enable),
    .cycle_count    (cycle_count)
  );

  assign phy_lane_active = lane_active;

  // ======================================================================
  // Regional clock gates
  // ======================================================================

  logic clk_stream0;
  logic clk_stream1;
  logic clk_stream2;
  logic clk_stream3;
  logic clk_packet;
  logic clk_alloc;
  logic clk_xbar_north;
  logic clk_xbar_south;
  logic clk_xbar_merge;
  logic clk_rs;
  logic clk_lane0_front;
  logic clk_lane1_front;
  logic clk_lane2_front;
  logic clk_lane3_front;
  logic clk_lane1_gear;
  logic clk_lane2_gear;
  logic clk_lane3_gear;

  clock_gate u_gate_stream0 (
    .clk         (ls_clk),
    .enable      (gate_enable[GATE_STREAM0]),
    .test_enable (scan_en),
    .gated_clk   (clk_stream0)
  );

  clock_gate u_gate_stream1 (
    .clk         (ls_clk),
    .enable      (gate_enable[GATE_STREAM0 + 1]),
    .test_enable (scan_en),
    .gated_clk   (clk_stream1)
  );

  clock_gate u_gate_stream2 (
    .clk         (ls_clk),
    .enable      (gate_enable[GATE_STREAM0 + 2]),
    .test_enable (scan_en),
    .gated_clk   (clk_stream2)
  );

  clock_gate u_gate_stream3 (
    .clk         (ls_clk),
    .enable      (gate_enable[GATE_STREAM0 + 3]),
    .test_enable (scan_en),
    .gated_clk   (clk_stream3)
  );

  clock_gate u_gate_packet (
    .clk         (ls_clk),
    .enable      (gate_enable[GATE_PACKET]),
    .test_enable (scan_en),
    .gated_clk   (clk_packet)
  );

  clock_gate u_gate_alloc (
    .clk         (ls_clk),
    .enable      (gate_enable[GATE_ALLOC]),
    .test_enable (scan_en),
    .gated_clk   (clk_alloc)
  );

  clock_gate u_gate_xbar_north (
    .clk         (ls_clk),
    .enable      (gate_enable[GATE_XBAR_NORTH]),
    .test_enable (scan_en),
    .gated_clk   (clk_xbar_north)
  );

  clock_gate u_gate_xbar_south (
    .clk         (ls_clk),
    .enable      (gate_enable[GATE_XBAR_SOUTH]),
    .test_enable (scan_en),
    .gated_clk   (clk_xbar_south)
  );

  clock_gate u_gate_xbar_merge (
    .clk         (ls_clk),
    .enable      (gate_enable[GATE_XBAR_MERGE]),
    .test_enable (scan_en),
    .gated_clk   (clk_xbar_merge)
  );

  clock_gate u_gate_rs (
    .clk         (ls_clk),
    .enable      (gate_enable[GATE_RS]),
    .test_enable (scan_en),
    .gated_clk   (clk_rs)
  );

  clock_gate u_gate_lane0_front (
    .clk         (ls_clk),
    .enable      (gate_enable[GATE_LANE_FRONT0]),
    .test_enable (scan_en),
    .gated_clk   (clk_lane0_front)
  );

  clock_gate u_gate_lane1_front (
    .clk         (ls_clk),
    .enable      (gate_enable[GATE_LANE_FRONT0 + 1]),
    .test_enable (scan_en),
    .gated_clk   (clk_lane1_front)
  );

  clock_gate u_gate_lane2_front (
    .clk         (ls_clk),
    .enable      (gate_enable[GATE_LANE_FRONT0 + 2]),
    .test_enable (scan_en),
    .gated_clk   (clk_lane2_front)
  );

  clock_gate u_gate_lane3_front (
    .clk         (ls_clk),
    .enable      (gate_enable[GATE_LANE_FRONT0 + 3]),
    .test_enable (scan_en),
    .gated_clk   (clk_lane3_front)
  );

  clock_gate u_gate_lane1_gear (
    .clk         (ls_clk),
    .enable      (gate_enable[GATE_LANE_GEAR1]),
    .test_enable (scan_en),
    .gated_clk   (clk_lane1_gear)
  );

  clock_gate u_gate_lane2_gear (
    .clk         (ls_clk),
    .enable      (gate_enable[GATE_LANE_GEAR1 + 1]),
    .test_enable (scan_en),
    .gated_clk   (clk_lane2_gear)
  );

  clock_gate u_gate_lane3_gear (
    .clk         (ls_clk),
    .enable      (gate_enable[GATE_LANE_GEAR1 + 2]),
    .test_enable (scan_en),
    .gated_clk   (clk_lane3_gear)
  );

  // ======================================================================
  // Sources
  // ======================================================================

  logic [4:0]          source_reset;
  logic [3:0]          stream_pop;
  logic [3:0][127:0]   stream_read_data;
  logic [3:0][7:0]     stream_words_held;
  logic [3:0][127:0]   stream_window;
  logic                packet_pop;
  logic [63:0]         packet_read_data;
  logic [6:0]          packet_words_held;
  logic [63:0]         packet_window;
  logic [3:0][2:0]     stream_take;
  logic [1:0]          packet_take;

  stream_fifo u_stream_fifo0 (
    .write_clk      (disp_clk),
    .write_reset    (disp_reset),
    .valid          (stream0_valid),
    .ready          (stream0_ready),
    .data           (stream0_data),
    .read_clk       (clk_stream0),
    .free_clk       (ls_clk),
    .test_enable    (scan_en),
    .datapath_reset (datapath_reset),
    .source_reset   (source_reset[0]),
    .pop            (stream_pop[0]),
    .read_data      (stream_read_data[0]),
    .words_held     (stream_words_held[0])
  );

  stream_reader #(
    .SLOTS_PER_ADVANCE (SLOTS_PER_ADVANCE)
  ) u_stream_reader0 (
    .clk        (clk_stream0),
    .reset      (source_reset[0]),
    .pop        (stream_pop[0]),
    .read_data  (stream_read_data[0]),
    .words_held (stream_words_held[0]),
    .window     (stream_window[0]),
    .take       (stream_take[0])
  );

  stream_fifo u_stream_fifo1 (
    .write_clk      (disp_clk),
    .write_reset    (disp_reset),
    .valid          (stream1_valid),
    .ready          (stream1_ready),
    .data           (stream1_data),
    .read_clk       (clk_stream1),
    .free_clk       (ls_clk),
    .test_enable    (scan_en),
    .datapath_reset (datapath_reset),
    .source_reset   (source_reset[1]),
    .pop            (stream_pop[1]),
    .read_data      (stream_read_data[1]),
    .words_held     (stream_words_held[1])
  );

  stream_reader #(
    .SLOTS_PER_ADVANCE (SLOTS_PER_ADVANCE)
  ) u_stream_reader1 (
    .clk        (clk_stream1),
    .reset      (source_reset[1]),
    .pop        (stream_pop[1]),
    .read_data  (stream_read_data[1]),
    .words_held (stream_words_held[1]),
    .window     (stream_window[1]),
    .take       (stream_take[1])
  );

  stream_fifo u_stream_fifo2 (
    .write_clk      (disp_clk),
    .write_reset    (disp_reset),
    .valid          (stream2_valid),
    .ready          (stream2_ready),
    .data           (stream2_data),
    .read_clk       (clk_stream2),
    .free_clk       (ls_clk),
    .test_enable    (scan_en),
    .datapath_reset (datapath_reset),
    .source_reset   (source_reset[2]),
    .pop            (stream_pop[2]),
    .read_data      (stream_read_data[2]),
    .words_held     (stream_words_held[2])
  );

  stream_reader #(
    .SLOTS_PER_ADVANCE (SLOTS_PER_ADVANCE)
  ) u_stream_reader2 (
    .clk        (clk_stream2),
    .reset      (source_reset[2]),
    .pop        (stream_pop[2]),
    .read_data  (stream_read_data[2]),
    .words_held (stream_words_held[2]),
    .window     (stream_window[2]),
    .take       (stream_take[2])
  );

  stream_fifo u_stream_fifo3 (
    .write_clk      (disp_clk),
    .write_reset    (disp_reset),
    .valid          (stream3_valid),
    .ready          (stream3_ready),
    .data           (stream3_data),
    .read_clk       (clk_stream3),
    .free_clk       (ls_clk),
    .test_enable    (scan_en),
    .datapath_reset (datapath_reset),
    .source_reset   (source_reset[3]),
    .pop            (stream_pop[3]),
    .read_data      (stream_read_data[3]),
    .words_held     (stream_words_held[3])
  );

  stream_reader #(
    .SLOTS_PER_ADVANCE (SLOTS_PER_ADVANCE)
  ) u_stream_reader3 (
    .clk        (clk_stream3),
    .reset      (source_reset[3]),
    .pop        (stream_pop[3]),
    .read_data  (stream_read_data[3]),
    .words_held (stream_words_held[3]),
    .window     (stream_window[3]),
    .take       (stream_take[3])
  );

  packet_fifo u_packet_fifo (
    .write_clk      (disp_clk),
    .write_reset    (disp_reset),
    .valid          (packet_valid),
    .ready          (packet_ready),
    .data           (packet_data),
    .read_clk       (clk_packet),
    .free_clk       (ls_clk),
    .test_enable    (scan_en),
    .datapath_reset (datapath_reset),
    .source_reset   (source_reset[4]),
    .pop            (packet_pop),
    .read_data      (packet_read_data),
    .words_held     (packet_words_held)
  );

  packet_reader u_packet_reader (
    .clk        (clk_packet),
    .reset      (source_reset[4]),
    .pop        (packet_pop),
    .read_data  (packet_read_data),
    .words_held (packet_words_held),
    .window     (packet_window),
    .take       (packet_take)
  );

  // ======================================================================
  // Slot allocator
  // ======================================================================

  logic                          commit_request;
  slot_select_t [S-1:0]          g_select;
  logic [8*LINK_BYTES-1:0]       g_control_bytes;
  slot_tag_t [S-1:0]             g_tag;
  logic                          g_valid;
  logic [3:0][31:0]              underrun_count;
  logic [31:0]                   frame_count;

  slot_allocator #(
    .SLOTS_PER_ADVANCE (SLOTS_PER_ADVANCE)
  ) u_slot_allocator (
    .clk            (clk_alloc),
    .datapath_reset (datapath_reset),
    .free_reset     (free_reset),
    .pending_table  (pending_table),
    .pending_rates  (pending_rates),
    .active_lanes   (active_lanes),
    .commit_request (commit_request),
    .commit_apply   (commit_apply),
    .cycle_count    (cycle_count),
    .source_reset   (source_reset),
    .stream_pop     (stream_pop),
    .packet_pop     (packet_pop),
    .stream_take    (stream_take),
    .packet_take    (packet_take),
    .select         (g_select),
    .control_bytes  (g_control_bytes),
    .tag            (g_tag),
    .valid          (g_valid),
    .underrun_count (underrun_count),
    .frame_count    (frame_count)
  );

  // ======================================================================
  // Byte crossbar
  // ======================================================================

  logic [8*LINK_BYTES-1:0]       x2_link_bytes;
  slot_tag_t [S-1:0]             x2_tag;
  logic                          x2_valid;
  slot_tag_t [S-1:0]             x1_tag;

  byte_crossbar #(
    .SLOTS_PER_ADVANCE (SLOTS_PER_ADVANCE)
  ) u_byte_crossbar (
    .clk_north      (clk_xbar_north),
    .clk_south      (clk_xbar_south),
    .clk_merge      (clk_xbar_merge),
    .datapath_reset (datapath_reset),
    .window0        (stream_window[0]),
    .window1        (stream_window[1]),
    .window2        (stream_window[2]),
    .window3        (stream_window[3]),
    .packet_window  (packet_window),
    .select         (g_select),
    .control_bytes  (g_control_bytes),
    .tag            (g_tag),
    .valid          (g_valid),
    .link_bytes     (x2_link_bytes),
    .x2_tag         (x2_tag),
    .x2_valid       (x2_valid),
    .x1_tag         (x1_tag)
  );

  // ======================================================================
  // RS encoders
  // ======================================================================

  logic [4*LINK_BYTES-1:0]       even_bytes;
  logic [4*LINK_BYTES-1:0]       odd_bytes;
  logic [4*LINK_BYTES-1:0]       coded_even;
  logic [4*LINK_BYTES-1:0]       coded_odd;
  logic [8*LINK_BYTES-1:0]       r_link_bytes;
  slot_tag_t [S-1:0]             r_tag;
  logic                          r_valid;

  // Encoder A takes the even link bytes, B the odd ones
  always_comb begin
    for (int i = 0; i < LINK_BYTES / 2; i++) begin
      even_bytes[8*i +: 8]           = x2_link_bytes[8*(2*i) +: 8];
      odd_bytes[8*i +: 8]            = x2_link_bytes[8*(2*i+1) +: 8];
      r_link_bytes[8*(2*i) +: 8]     = coded_even[8*i +: 8];
      r_link_bytes[8*(2*i+1) +: 8]   = coded_odd[8*i +: 8];
    end
  end

  rs_encoder #(
    .PHASE             (0),
    .SLOTS_PER_ADVANCE (SLOTS_PER_ADVANCE)
  ) u_rs_encoder_a (
    .clk            (clk_rs),
    .datapath_reset (datapath_reset),
    .active_lanes   (active_lanes),
    .data_bytes     (even_bytes),
    .x2_tag         (x2_tag),
    .x2_valid       (x2_valid),
    .coded_bytes    (coded_even),
    .r_tag          (r_tag),
    .r_valid        (r_valid)
  );

  // Both encoders carry the same tags, and encoder A's are used
  rs_encoder #(
    .PHASE             (1),
    .SLOTS_PER_ADVANCE (SLOTS_PER_ADVANCE)
  ) u_rs_encoder_b (
    .clk            (clk_rs),
    .datapath_reset (datapath_reset),
    .active_lanes   (active_lanes),
    .data_bytes     (odd_bytes),
    .x2_tag         (x2_tag),
    .x2_valid       (x2_valid),
    .coded_bytes    (coded_odd),
    .r_tag          (),
    .r_valid        ()
  );

  // ======================================================================
  // Lanes
  // ======================================================================

  logic [3:0][31:0]   lane_bits;
  logic [3:0]         c_flag;
  logic [3:0]         c_valid;
  logic [3:0][35:0]   framed_word;
  logic [3:0]         framed_header;
  logic [3:0]         framed_valid;

  lane_scrambler #(
    .LANE              (0),
    .SLOTS_PER_ADVANCE (SLOTS_PER_ADVANCE)
  ) u_lane_scrambler0 (
    .clk            (clk_lane0_front),
    .datapath_reset (datapath_reset),
    .active_lanes   (active_lanes),
    .link_bytes     (r_link_bytes),
    .r_tag          (r_tag),
    .r_valid        (r_valid),
    .lane_bits      (lane_bits[0]),
    .c_flag         (c_flag[0]),
    .c_valid        (c_valid[0])
  );

  lane_framer #(
    .LANE (0)
  ) u_lane_framer0 (
    .clk            (clk_lane0_front),
    .datapath_reset (datapath_reset),
    .lane_bits      (lane_bits[0]),
    .c_flag         (c_flag[0]),
    .c_valid        (c_valid[0]),
    .r_flag         (r_tag[0].flag),
    .x2_flag        (x2_tag[0].flag),
    .x1_flag        (x1_tag[0].flag),
    .framed_word    (framed_word[0]),
    .framed_header  (framed_header[0]),
    .framed_valid   (framed_valid[0])
  );

  // Lane 0 is active at every lane count, so its gearbox runs on the
  // free-running clock and has no gate.
  lane_gearbox u_lane_gearbox0 (
    .clk            (ls_clk),
    .datapath_reset (datapath_reset),
    .absorb         (absorb),
    .framed_word    (framed_word[0]),
    .framed_header  (framed_header[0]),
    .framed_valid   (framed_valid[0]),
    .phy_word       (phy0_word)
  );

  lane_scrambler #(
    .LANE              (1),
    .SLOTS_PER_ADVANCE (SLOTS_PER_ADVANCE)
  ) u_lane_scrambler1 (
    .clk            (clk_lane1_front),
    .datapath_reset (datapath_reset),
    .active_lanes   (active_lanes),
    .link_bytes     (r_link_bytes),
    .r_tag          (r_tag),
    .r_valid        (r_valid),
    .lane_bits      (lane_bits[1]),
    .c_flag         (c_flag[1]),
    .c_valid        (c_valid[1])
  );

  lane_framer #(
    .LANE (1)
  ) u_lane_framer1 (
    .clk            (clk_lane1_front),
    .datapath_reset (datapath_reset),
    .lane_bits      (lane_bits[1]),
    .c_flag         (c_flag[1]),
    .c_valid        (c_valid[1]),
    .r_flag         (r_tag[1].flag),
    .x2_flag        (x2_tag[1].flag),
    .x1_flag        (x1_tag[1].flag),
    .framed_word    (framed_word[1]),
    .framed_header  (framed_header[1]),
    .framed_valid   (framed_valid[1])
  );

  lane_gearbox u_lane_gearbox1 (
    .clk            (clk_lane1_gear),
    .datapath_reset (datapath_reset),
    .absorb         (absorb),
    .framed_word    (framed_word[1]),
    .framed_header  (framed_header[1]),
    .framed_valid   (framed_valid[1]),
    .phy_word       (phy1_word)
  );

  lane_scrambler #(
    .LANE              (2),
    .SLOTS_PER_ADVANCE (SLOTS_PER_ADVANCE)
  ) u_lane_scrambler2 (
    .clk            (clk_lane2_front),
    .datapath_reset (datapath_reset),
    .active_lanes   (active_lanes),
    .link_bytes     (r_link_bytes),
    .r_tag          (r_tag),
    .r_valid        (r_valid),
    .lane_bits      (lane_bits[2]),
    .c_flag         (c_flag[2]),
    .c_valid        (c_valid[2])
  );

  lane_framer #(
    .LANE (2)
  ) u_lane_framer2 (
    .clk            (clk_lane2_front),
    .datapath_reset (datapath_reset),
    .lane_bits      (lane_bits[2]),
    .c_flag         (c_flag[2]),
    .c_valid        (c_valid[2]),
    .r_flag         (r_tag[2].flag),
    .x2_flag        (x2_tag[2].flag),
    .x1_flag        (x1_tag[2].flag),
    .framed_word    (framed_word[2]),
    .framed_header  (framed_header[2]),
    .framed_valid   (framed_valid[2])
  );

  lane_gearbox u_lane_gearbox2 (
    .clk            (clk_lane2_gear),
    .datapath_reset (datapath_reset),
    .absorb         (absorb),
    .framed_word    (framed_word[2]),
    .framed_header  (framed_header[2]),
    .framed_valid   (framed_valid[2]),
    .phy_word       (phy2_word)
  );

  lane_scrambler #(
    .LANE              (3),
    .SLOTS_PER_ADVANCE (SLOTS_PER_ADVANCE)
  ) u_lane_scrambler3 (
    .clk            (clk_lane3_front),
    .datapath_reset (datapath_reset),
    .active_lanes   (active_lanes),
    .link_bytes     (r_link_bytes),
    .r_tag          (r_tag),
    .r_valid        (r_valid),
    .lane_bits      (lane_bits[3]),
    .c_flag         (c_flag[3]),
    .c_valid        (c_valid[3])
  );

  lane_framer #(
    .LANE (3)
  ) u_lane_framer3 (
    .clk            (clk_lane3_front),
    .datapath_reset (datapath_reset),
    .lane_bits      (lane_bits[3]),
    .c_flag         (c_flag[3]),
    .c_valid        (c_valid[3]),
    .r_flag         (r_tag[3].flag),
    .x2_flag        (x2_tag[3].flag),
    .x1_flag        (x1_tag[3].flag),
    .framed_word    (framed_word[3]),
    .framed_header  (framed_header[3]),
    .framed_valid   (framed_valid[3])
  );

  lane_gearbox u_lane_gearbox3 (
    .clk            (clk_lane3_gear),
    .datapath_reset (datapath_reset),
    .absorb         (absorb),
    .framed_word    (framed_word[3]),
    .framed_header  (framed_header[3]),
    .framed_valid   (framed_valid[3]),
    .phy_word       (phy3_word)
  );

  // ======================================================================
  // Register port
  // ======================================================================

  logic               cross_request;
  logic               cross_write;
  logic [7:0]         cross_address;
  logic               cross_acknowledge;
  logic [31:0]        cross_read_data;
  logic               ls_in_reset;

  csr_port u_csr_port (
    .clk               (reg_clk),
    .reset             (reg_reset),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .pending_table     (pending_table),
    .pending_rates     (pending_rates),
    .pending_lanes     (pending_lanes),
    .cross_request     (cross_request),
    .cross_write       (cross_write),
    .cross_address     (cross_address),
    .cross_acknowledge (cross_acknowledge),
    .cross_read_data   (cross_read_data),
    .ls_in_reset       (ls_in_reset)
  );

  csr_regs u_csr_regs (
    .clk               (ls_clk),
    .free_reset        (free_reset),
    .cross_request     (cross_request),
    .cross_write       (cross_write),
    .cross_address     (cross_address),
    .cross_acknowledge (cross_acknowledge),
    .cross_read_data   (cross_read_data),
    .ls_in_reset       (ls_in_reset),
    .commit_request    (commit_request),
    .commit_apply      (commit_apply),
    .advance           (advance),
    .active_lanes      (active_lanes),
    .underrun_count    (underrun_count),
    .frame_count       (frame_count)
  );

  // ======================================================================
  // Scan
  // ======================================================================

  // The chains are stitched after placement
  assign scan_out = '0;

endmodule
