// ======================================================================
// csr_port.sv
// Register port and pending configuration, reg_clk side
// ======================================================================

module csr_port (
  input  logic                clk,
  input  logic                reset,
  input  logic                csr_req,
  input  logic                csr_write,
  input  logic [7:0]          csr_addr,
  input  logic [31:0]         csr_wdata,
  output logic                csr_ack,
  output logic [31:0]         csr_rdata,
  output logic [3*63-1:0]     pending_table,
  output logic [4*22-1:0]     pending_rates,
  output logic [2:0]          pending_lanes,
  output logic                cross_request,
  output logic                cross_write,
  output logic [7:0]          cross_address,
  input  logic                cross_acknowledge,
  input  logic [31:0]         cross_read_data,
  input  logic                ls_in_reset
);

  import dptx_pkg::*;

  localparam int TABLE_ENTRIES = FRAME_SLOTS - 1;

  localparam logic [ENTRY_BITS*TABLE_ENTRIES-1:0] TABLE_RESET = {TABLE_ENTRIES{ENTRY_UNUSED}};
  localparam logic [2:0]                          LANES_RESET = 3'd4;

  typedef enum logic [1:0] {
    PORT_IDLE    = 2'd0,
    PORT_WAIT_LS = 2'd1,
    PORT_REQUEST = 2'd2,
    PORT_DRAIN   = 2'd3
  } port_state_t;

  port_state_t state;
  logic        reset_seen;
  logic        acknowledge_seen;
  logic        ls_reset_seen;
  logic        ls_ready;
  logic        in_flight;
  logic        drained;
  logic        dropping;
  logic [31:0] held_read_data;

  // ======================================================================
  // Decode
  // ======================================================================

  logic start;
  logic is_table;
  logic is_rate;
  logic is_lanes;
  logic is_commit;
  logic is_status;
  logic is_ls_register;
  logic crossing;

  // The cycle after csr_ack still shows the acknowledged access
  assign start = csr_req & ~csr_ack & ~reset & (state == PORT_IDLE);

  assign is_table       = csr_addr[7:3] == ADDR_SLOT_TABLE[7:3];
  assign is_rate        = csr_addr[7:2] == ADDR_RATE[7:2];
  assign is_lanes       = csr_addr == ADDR_LANE_COUNT;
  assign is_commit      = csr_addr == ADDR_COMMIT;
  assign is_status      = csr_addr == ADDR_COMMIT_STATUS;
  assign is_ls_register = csr_addr >= ADDR_LINK_STATUS && csr_addr <= ADDR_FRAME_COUNT;
  assign crossing       = is_ls_register | (is_commit & csr_write);

  // ======================================================================
  // Commit checks
  // ======================================================================

  logic [FRAME_SLOTS-1:0] packet_slot;
  logic [3:0]             window;
  logic                   packet_rule_broken;
  logic                   lane_count_illegal;
  logic                   refused;

  // Frame slot 0 is the header and never a packet slot
  always_comb begin
    packet_slot[0] = 1'b0;
    for (int s = 1; s < FRAME_SLOTS; s++) begin
      packet_slot[s] = pending_table[ENTRY_BITS*(s-1) +: ENTRY_BITS] == ENTRY_PACKET;
    end
  end

  // Three or more packet slots in any four, counted across the frame end
  always_comb begin
    packet_rule_broken = 1'b0;
    for (int w = 0; w < FRAME_SLOTS; w++) begin
      window = {packet_slot[(w+3) % FRAME_SLOTS],
                packet_slot[(w+2) % FRAME_SLOTS],
                packet_slot[(w+1) % FRAME_SLOTS],
                packet_slot[w]};
      packet_rule_broken |= (window[0] & window[1] & (window[2] | window[3]))
                          | (window[2] & window[3] & (window[0] | window[1]));
    end
  end

  assign lane_count_illegal = pending_lanes != 3'd1 && pending_lanes != 3'd2 && pending_lanes != 3'd4;
  assign refused            = packet_rule_broken | lane_count_illegal;

  // ======================================================================
  // Local read data
  // ======================================================================

  logic [STREAMS-1:0][RATE_BITS-1:0] rate_words;
  logic [2:0]                  commit_status;
  logic [ENTRY_BITS*64-1:0]    table_with_header;
  logic [31:0]                 local_read_data;

  assign table_with_header = {pending_table, 3'b000};
  assign pending_rates     = rate_words;

  always_comb begin
    local_read_data = '0;
    if (is_table) begin
      local_read_data[23:0] = table_with_header[24*csr_addr[2:0] +: 24];
    end else if (is_rate) begin
      local_read_data[RATE_BITS-1:0] = rate_words[csr_addr[1:0]];
    end else if (is_lanes) begin
      local_read_data[2:0] = pending_lanes;
    end else if (is_status) begin
      local_read_data[2:0] = commit_status;
    end
  end

  // ======================================================================
  // Pending configuration
  // ======================================================================

  logic local_write;
  logic clear_pending;

  assign local_write = start & csr_write & ~crossing;

  // A reset that meets an access on the ls_clk side clears the copy only
  // once that access has drained or the ls_clk side is seen in reset,
  // since a commit in flight still reads it.
  assign clear_pending = (reset & (~in_flight | ls_reset_seen)) | (drained & dropping);

  always_ff @(posedge clk) begin
    if (clear_pending) begin
      pending_table <= TABLE_RESET;
      rate_words    <= '0;
      pending_lanes <= LANES_RESET;
    end else if (local_write) begin
      if (is_table) begin
        for (int s = 1; s < FRAME_SLOTS; s++) begin
          if (csr_addr[2:0] == 3'(s / 8)) begin
            pending_table[ENTRY_BITS*(s-1) +: ENTRY_BITS] <= csr_wdata[ENTRY_BITS*(s%8) +: ENTRY_BITS];
          end
        end
      end
      if (is_rate) begin
        rate_words[csr_addr[1:0]] <= csr_wdata[RATE_BITS-1:0];
      end
      if (is_lanes) begin
        pending_lanes <= csr_wdata[2:0];
      end
    end
  end

  // ======================================================================
  // Commit status
  // ======================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_status <= '0;
    end else if (start & csr_write & is_commit) begin
      if (refused) begin
        commit_status <= {lane_count_illegal, packet_rule_broken, 1'b1};
      end else begin
        commit_status <= '0;
      end
    end
  end

  // ======================================================================
  // Crossing to ls_clk
  // ======================================================================

  sync_cell u_sync_acknowledge (
    .clk (clk),
    .d   (cross_acknowledge),
    .q   (acknowledge_seen)
  );

  sync_cell u_sync_ls_reset (
    .clk (clk),
    .d   (ls_in_reset),
    .q   (ls_reset_seen)
  );

  // ls_clk side out of reset with its acknowledge low for two cycles
  logic quiet;
  logic quiet_before;

  assign quiet = ~ls_reset_seen & ~acknowledge_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_before <= 1'b0;
    end else begin
      quiet_before <= quiet;
    end
  end

  assign ls_ready  = quiet & quiet_before;
  assign in_flight = state == PORT_REQUEST || state == PORT_DRAIN;
  assign dropping  = reset | reset_seen;

  // An ls_clk reset seen while draining issues the access again, so the
  // acknowledge must stay low with the ls_clk side out of reset for two
  // cycles first. A dropped access ends on the reset alone.
  assign drained = state == PORT_DRAIN && (ls_ready || (ls_reset_seen && dropping));

  logic cross_start;

  assign cross_start = start & crossing & ~(is_commit & refused);

  // Handshake
  // A request that has reached the ls_clk side is carried through a
  // reg_clk reset, unless the ls_clk side is in reset too. That side then
  // waits for the request to fall, so the access is dropped at once. At
  // power-up both resets are up, which clears an unknown state in gates.
  always_ff @(posedge clk) begin
    if (reset && (ls_reset_seen || !in_flight)) begin
      cross_request <= 1'b0;
      reset_seen    <= 1'b0;
      state         <= PORT_IDLE;
    end else begin
      if (reset) begin
        reset_seen <= 1'b1;
      end
      case (state)
        PORT_IDLE: begin
          if (cross_start) begin
            cross_write   <= csr_write;
            cross_address <= csr_addr;
            if (ls_ready) begin
              cross_request <= 1'b1;
              state         <= PORT_REQUEST;
            end else begin
              state         <= PORT_WAIT_LS;
            end
          end
        end
        PORT_WAIT_LS: begin
          if (ls_ready) begin
            cross_request <= 1'b1;
            state         <= PORT_REQUEST;
          end
        end
        PORT_REQUEST: begin
          if (ls_reset_seen) begin
            cross_request <= 1'b0;
            state         <= dropping ? PORT_DRAIN : PORT_WAIT_LS;
          end else if (acknowledge_seen) begin
            cross_request  <= 1'b0;
            held_read_data <= cross_read_data;
            state          <= PORT_DRAIN;
          end
        end
        PORT_DRAIN: begin
          if (ls_reset_seen && !dropping) begin
            state      <= PORT_WAIT_LS;
          end else if (drained) begin
            reset_seen <= 1'b0;
            state      <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // ======================================================================
  // Port acknowledge
  // ======================================================================

  logic finish;

  assign finish = drained && !dropping;

  always_ff @(posedge clk) begin
    if (reset) begin
      csr_ack   <= 1'b0;
      csr_rdata <= '0;
    end else if (start && !cross_start) begin
      csr_ack   <= 1'b1;
      csr_rdata <= csr_write ? '0 : local_read_data;
    end else if (finish) begin
      csr_ack   <= 1'b1;
      csr_rdata <= cross_write ? '0 : held_read_data;
    end else begin
      csr_ack   <= 1'b0;
      csr_rdata <= '0;
    end
  end

endmodule
