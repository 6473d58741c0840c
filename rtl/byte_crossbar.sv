// ======================================================================
// byte_crossbar.sv
// Source windows to link bytes in two stages
// ======================================================================

module byte_crossbar
  import dptx_pkg::*;
#(
  parameter int SLOTS_PER_ADVANCE = 4,
  localparam int S                = SLOTS_PER_ADVANCE,
  localparam int LINK_BYTES       = 4 * SLOTS_PER_ADVANCE
) (
  input  logic                    clk_north,
  input  logic                    clk_south,
  input  logic                    clk_merge,
  input  logic                    datapath_reset,
  input  logic [8*LINK_BYTES-1:0] window0,
  input  logic [8*LINK_BYTES-1:0] window1,
  input  logic [8*LINK_BYTES-1:0] window2,
  input  logic [8*LINK_BYTES-1:0] window3,
  input  logic [63:0]             packet_window,
  input  slot_select_t [S-1:0]    select,
  input  logic [8*LINK_BYTES-1:0] control_bytes,
  input  slot_tag_t [S-1:0]       tag,
  input  logic                    valid,
  output logic [8*LINK_BYTES-1:0] link_bytes,
  output slot_tag_t [S-1:0]       x2_tag,
  output logic                    x2_valid,
  output slot_tag_t [S-1:0]       x1_tag
);

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------

  localparam int PACKET_SLOTS = 2;

  if (SLOTS_PER_ADVANCE != 4) begin : g_slots_check
    $error("byte_crossbar supports SLOTS_PER_ADVANCE = 4 only");
  end

  // ----------------------------------------------------------------------
  // Select decode
  // ----------------------------------------------------------------------

  // pick[j][source][m]: slot position j takes slot m of that source's
  // window. The allocator gives the m-th slot of a source in an advance
  // index m, so m never exceeds j.

  logic [S-1:0][SOURCES-1:0][S-1:0] pick;

  always_comb begin
    for (int j = 0; j < S; j++) begin
      for (int source = 0; source < SOURCES; source++) begin
        for (int m = 0; m < S; m++) begin
          pick[j][source][m] = select[j].source == 3'(source) && select[j].index == 2'(m);
        end
      end
    end
  end

  logic [STREAMS-1:0][S-1:0][31:0] stream_slot;
  logic [PACKET_SLOTS-1:0][31:0]   packet_slot;

  assign stream_slot[0] = window0;
  assign stream_slot[1] = window1;
  assign stream_slot[2] = window2;
  assign stream_slot[3] = window3;
  assign packet_slot    = packet_window;

  // ----------------------------------------------------------------------
  // Stage X1 north, streams 0 and 1
  // ----------------------------------------------------------------------

  // Positions that no source of a group fills stay zero, so the merge is a
  // plain OR of the two partial words and the control bytes.

  logic [S-1:0][31:0] north_next;
  logic [S-1:0][31:0] north;

  always_comb begin
    for (int j = 0; j < S; j++) begin
      north_next[j] = '0;
      for (int stream = 0; stream < 2; stream++) begin
        for (int m = 0; m <= j; m++) begin
          north_next[j] = north_next[j] | ({32{pick[j][stream][m]}} & stream_slot[stream][m]);
        end
      end
    end
  end

  always_ff @(posedge clk_north) begin
    north <= north_next;
  end

  // ----------------------------------------------------------------------
  // Stage X1 south, streams 2 and 3 and packets
  // ----------------------------------------------------------------------

  logic [S-1:0][31:0] south_next;
  logic [S-1:0][31:0] south;

  always_comb begin
    for (int j = 0; j < S; j++) begin
      south_next[j] = '0;
      for (int stream = 2; stream < STREAMS; stream++) begin
        for (int m = 0; m <= j; m++) begin
          south_next[j] = south_next[j] | ({32{pick[j][stream][m]}} & stream_slot[stream][m]);
        end
      end
      for (int m = 0; m < PACKET_SLOTS && m <= j; m++) begin
        south_next[j] = south_next[j] | ({32{pick[j][STREAMS][m]}} & packet_slot[m]);
      end
    end
  end

  always_ff @(posedge clk_south) begin
    south <= south_next;
  end

  // ----------------------------------------------------------------------
  // Stage X1 control and tags, merge region
  // ----------------------------------------------------------------------

  logic [8*LINK_BYTES-1:0] control;
  logic                    x1_valid;

  always_ff @(posedge clk_merge) begin
    control <= control_bytes;
  end

  always_ff @(posedge clk_merge) begin
    if (datapath_reset) begin
      x1_tag   <= '0;
      x1_valid <= 1'b0;
    end else begin
      x1_tag   <= tag;
      x1_valid <= valid;
    end
  end

  // ----------------------------------------------------------------------
  // Stage X2 merge
  // ----------------------------------------------------------------------

  always_ff @(posedge clk_merge) begin
    link_bytes <= north | south | control;
  end

  always_ff @(posedge clk_merge) begin
    if (datapath_reset) begin
      x2_tag   <= '0;
      x2_valid <= 1'b0;
    end else begin
      x2_tag   <= x1_tag;
      x2_valid <= x1_valid;
    end
  end

endmodule
