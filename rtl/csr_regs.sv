// ======================================================================
// csr_regs.sv
// Status registers and the ls_clk side of the handshake
// ======================================================================

module csr_regs (
  input  logic             clk,
  input  logic             free_reset,
  input  logic             cross_request,
  input  logic             cross_write,
  input  logic [7:0]       cross_address,
  output logic             cross_acknowledge,
  output logic [31:0]      cross_read_data,
  output logic             ls_in_reset,
  output logic             commit_request,
  input  logic             commit_apply,
  input  logic             advance,
  input  logic [2:0]       active_lanes,
  input  logic [3:0][31:0] underrun_count,
  input  logic [31:0]      frame_count
);

  import dptx_pkg::*;

  logic        request_seen;
  logic        is_commit;
  logic [31:0] status_word;

  sync_cell u_sync_request (
    .clk (clk),
    .d   (cross_request),
    .q   (request_seen)
  );

  // ======================================================================
  // Status read
  // ======================================================================

  // The address and write flag settle before the request rises and hold
  // until the acknowledge has been seen, so they are read here directly.
  assign is_commit = cross_write && cross_address == ADDR_COMMIT;

  always_comb begin
    status_word = '0;
    if (!cross_write) begin
      case (cross_address)
        ADDR_LINK_STATUS:      status_word[2:0] = active_lanes;
        ADDR_UNDERRUN:         status_word      = underrun_count[0];
        ADDR_UNDERRUN + 8'd1:  status_word      = underrun_count[1];
        ADDR_UNDERRUN + 8'd2:  status_word      = underrun_count[2];
        ADDR_UNDERRUN + 8'd3:  status_word      = underrun_count[3];
        ADDR_FRAME_COUNT:      status_word      = frame_count;
        default:               status_word      = '0;
      endcase
    end
  end

  // ======================================================================
  // Handshake
  // ======================================================================

  // After a reset the request must be seen low before a new one is taken,
  // and ls_in_reset stays high until then.
  always_ff @(posedge clk) begin
    if (free_reset) begin
      ls_in_reset       <= 1'b1;
      commit_request    <= 1'b0;
      cross_acknowledge <= 1'b0;
      cross_read_data   <= '0;
    end else if (ls_in_reset) begin
      if (!request_seen) begin
        ls_in_reset <= 1'b0;
      end
    end else if (cross_acknowledge) begin
      if (!request_seen) begin
        cross_acknowledge <= 1'b0;
      end
    end else if (commit_request) begin
      if (commit_apply && advance) begin
        commit_request    <= 1'b0;
        cross_acknowledge <= 1'b1;
      end
    end else if (request_seen) begin
      if (is_commit) begin
        commit_request    <= 1'b1;
        cross_read_data   <= '0;
      end else begin
        cross_acknowledge <= 1'b1;
        cross_read_data   <= status_word;
      end
    end
  end

endmodule
