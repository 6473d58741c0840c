// ======================================================================
// packet_fifo.sv
// Two-clock packet FIFO, 64 words of 8 bytes
// ======================================================================

module packet_fifo (
  input  logic         write_clk,
  input  logic         write_reset,
  input  logic         valid,
  output logic         ready,
  input  logic [63:0]  data,
  input  logic         read_clk,
  input  logic         free_clk,
  input  logic         test_enable,
  input  logic         datapath_reset,
  output logic         source_reset,
  input  logic         pop,
  output logic [63:0]  read_data,
  output logic [6:0]   words_held
);

  localparam int DEPTH        = dptx_pkg::PACKET_DEPTH;
  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  // Release no earlier than this many ls_clk cycles after the last cause.
  // An acknowledge left over from the previous round trip reaches the
  // ls_clk side within about ten cycles and must not release this one.
  localparam logic [3:0] HOLD_CYCLES = 4'd15;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t binary_to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t gray_to_binary(pointer_t value);
    pointer_t result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // Read side signals used by the write side
  logic         write_request_seen;
  logic         write_flushed_seen;
  pointer_t     write_gray_seen;
  logic [3:0]   hold_count;
  logic         read_saw_reset;
  pointer_t     read_pointer;
  pointer_t     read_gray;
  pointer_t     read_pointer_next;

  // ======================================================================
  // Write side, disp_clk
  // ======================================================================

  logic         source_reset_seen;
  pointer_t     read_gray_seen;
  logic         write_request;
  logic         write_request_next;
  logic         write_in_reset;
  logic         write_in_reset_next;
  logic         write_flushed;
  logic         accept;
  pointer_t     accept_pointer;
  pointer_t     write_pointer;
  pointer_t     write_gray;
  pointer_t     read_pointer_seen;
  pointer_t     occupancy;
  logic         room_for_one;
  logic         room_for_two;
  logic         staged_valid;
  logic [63:0]  staged_data;

  sync_cell u_sync_source_reset (
    .clk (write_clk),
    .d   (source_reset),
    .q   (source_reset_seen)
  );

  sync_cell #(.WIDTH(POINTER_BITS)) u_sync_read_pointer (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  // Reset round trip
  // A disp_clk reset is held as a request until the ls_clk side has
  // answered with its own reset, and the write side stays in reset until
  // the ls_clk side has left it, so that both pointers restart at 0.
  assign write_request_next  = write_reset | (write_request & ~source_reset_seen);
  assign write_in_reset_next = write_request_next | source_reset_seen;

  always_ff @(posedge write_clk) begin
    write_request  <= write_request_next;
    write_in_reset <= write_in_reset_next;
    write_flushed  <= write_in_reset;
  end

  // Room and ready
  assign accept       = valid & ready;
  assign occupancy    = accept_pointer - read_pointer_seen;
  assign room_for_one = ~occupancy[ADDRESS_BITS];
  assign room_for_two = ~occupancy[ADDRESS_BITS] & ~(&occupancy[ADDRESS_BITS-1:0]);

  always_ff @(posedge write_clk) begin
    if (write_in_reset_next) begin
      ready <= 1'b0;
    end else if (write_in_reset) begin
      ready <= 1'b1;
    end else begin
      ready <= accept ? room_for_two : room_for_one;
    end
  end

  // Accepted word, written on the next edge
  always_ff @(posedge write_clk) begin
    if (write_in_reset) begin
      accept_pointer    <= '0;
      staged_valid      <= 1'b0;
      write_pointer     <= '0;
      write_gray        <= '0;
      read_pointer_seen <= '0;
    end else begin
      accept_pointer    <= accept_pointer + POINTER_BITS'(accept);
      staged_valid      <= accept;
      read_pointer_seen <= gray_to_binary(read_gray_seen);
      if (staged_valid) begin
        write_pointer <= write_pointer + 1'b1;
        write_gray    <= binary_to_gray(write_pointer + 1'b1);
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (accept) begin
      staged_data <= data;
    end
  end

  // ======================================================================
  // Macros
  // ======================================================================

  // Each macro clock is gated by the macro's own enable, a flip-flop set
  // one edge ahead, so that the macros see an edge only with an access.
  logic ram_write_clk;
  logic ram_read_clk;

  clock_gate u_write_gate (
    .clk         (write_clk),
    .enable      (staged_valid),
    .test_enable (test_enable),
    .gated_clk   (ram_write_clk)
  );

  clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (ram_read_clk)
  );

  fifo_ram_64x64 u_ram (
    .write_clk     (ram_write_clk),
    .write_enable  (staged_valid),
    .write_address (write_pointer[ADDRESS_BITS-1:0]),
    .write_data    (staged_data),
    .read_clk      (ram_read_clk),
    .read_enable   (pop),
    .read_address  (read_pointer[ADDRESS_BITS-1:0]),
    .read_data     (read_data)
  );

  // ======================================================================
  // Read side, ls_clk
  // ======================================================================

  sync_cell u_sync_write_request (
    .clk (free_clk),
    .d   (write_request),
    .q   (write_request_seen)
  );

  sync_cell u_sync_write_flushed (
    .clk (free_clk),
    .d   (write_flushed),
    .q   (write_flushed_seen)
  );

  sync_cell #(.WIDTH(POINTER_BITS)) u_sync_write_pointer (
    .clk (free_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  // Source reset
  // Released once the write side has flushed and an advance edge of the
  // read clock has taken the reset, so that the reader and the allocator
  // leave it on the same edge as the read pointer.
  always_ff @(posedge free_clk) begin
    if (datapath_reset || write_request_seen) begin
      source_reset <= 1'b1;
      hold_count   <= HOLD_CYCLES;
    end else if (hold_count != 4'd0) begin
      hold_count   <= hold_count - 4'd1;
    end else if (write_flushed_seen && read_saw_reset) begin
      source_reset <= 1'b0;
    end
  end

  // Read pointer and words held
  // words_held is registered from the values that the pointers take at
  // the same edge, so it always equals the words written and not popped.
  assign read_pointer_next = read_pointer + POINTER_BITS'(pop);

  always_ff @(posedge read_clk) begin
    read_saw_reset <= source_reset;
    if (source_reset) begin
      read_pointer <= '0;
      read_gray    <= '0;
      words_held   <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= binary_to_gray(read_pointer_next);
      words_held   <= gray_to_binary(write_gray_seen) - read_pointer_next;
    end
  end

endmodule
