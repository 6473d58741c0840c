// ======================================================================
// scan_shift_tb.sv
// Shift a pattern through every scan chain
// ======================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // ----------------------------------------------------------------------
  // Scan clock on all three clock ports
  // ----------------------------------------------------------------------

  localparam real SCAN_PERIOD = 10.0;

  // The shift loop below makes each edge, so that the first edge already
  // takes the first bit
  logic scan_clk = 1'b0;

  task automatic shift_edge();
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire  [3:0]   stream_ready;
  wire          packet_ready;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;
  wire  [19:0]  phy_word [4];
  wire  [3:0]   phy_lane_active;

  dptx dut (
    .ls_clk          (scan_clk),
    .disp_clk        (scan_clk),
    .reg_clk         (scan_clk),
    .ls_rst_n        (1'b1),
    .disp_rst_n      (1'b1),
    .reg_rst_n       (1'b1),
    .stream0_valid   (1'b0),
    .stream0_ready   (stream_ready[0]),
    .stream0_data    (128'd0),
    .stream1_valid   (1'b0),
    .stream1_ready   (stream_ready[1]),
    .stream1_data    (128'd0),
    .stream2_valid   (1'b0),
    .stream2_ready   (stream_ready[2]),
    .stream2_data    (128'd0),
    .stream3_valid   (1'b0),
    .stream3_ready   (stream_ready[3]),
    .stream3_data    (128'd0),
    .packet_valid    (1'b0),
    .packet_ready    (packet_ready),
    .packet_data     (64'd0),
    .csr_req         (1'b0),
    .csr_write       (1'b0),
    .csr_addr        (8'd0),
    .csr_wdata       (32'd0),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .phy0_word       (phy_word[0]),
    .phy1_word       (phy_word[1]),
    .phy2_word       (phy_word[2]),
    .phy3_word       (phy_word[3]),
    .phy_lane_active (phy_lane_active),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ----------------------------------------------------------------------
  // Pattern
  // ----------------------------------------------------------------------

  // A different pseudo-random stream for each chain, so that a swapped
  // or shortened chain cannot match
  int unsigned state [CHAIN_COUNT];
  bit          sent  [CHAIN_COUNT][$];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][7];
  endfunction

  // ----------------------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------------------

  int longest   = 0;
  int flops     = 0;
  int compared  = 0;
  int failures  = 0;
  int chain_bad [CHAIN_COUNT];

  initial begin
    int unsigned seed;
    int          cycles;

    if (CHAIN_COUNT != 16) begin
      $display("SCAN-SHIFT FAIL: %0d chains traced, the block has 16", CHAIN_COUNT);
      $error("chain count");
      $finish;
    end
    seed = 1;
    void'($value$plusargs("pattern_seed=%d", seed));
    for (int i = 0; i < CHAIN_COUNT; i++) begin
      state[i]     = 32'h9E37_79B9 * (i + 1) ^ seed;
      chain_bad[i] = 0;
      flops       += CHAIN_LENGTH[i];
      if (CHAIN_LENGTH[i] > longest) longest = CHAIN_LENGTH[i];
    end
    cycles = longest + 64;

    // Cycle k: scan_in holds bit k at rising edge k, and scan_out after
    // that edge shows the bit sent CHAIN_LENGTH - 1 edges earlier
    #1.0;
    for (int k = 0; k < cycles; k++) begin
      for (int i = 0; i < CHAIN_COUNT; i++) begin
        sent[i].push_back(next_bit(i));
        scan_in[i] = sent[i][k];
      end
      shift_edge();
      for (int i = 0; i < CHAIN_COUNT; i++) check(i, k);
    end

    for (int i = 0; i < CHAIN_COUNT; i++)
      $display("CHAIN %2d %4d flops %s %s", i, CHAIN_LENGTH[i],
               CHAIN_INVERTS[i] ? "inverting    " : "non-inverting",
               chain_bad[i] == 0 ? "PASS" : $sformatf("FAIL %0d bits", chain_bad[i]));
    if (failures == 0)
      $display("SCAN-SHIFT PASS: %0d chains, %0d flops, %0d bits compared at scan_out",
               CHAIN_COUNT, flops, compared);
    else begin
      $display("SCAN-SHIFT FAIL: %0d bits wrong at scan_out", failures);
      $error("scan shift failed");
    end
    $finish;
  end

  // One edge before the first bit arrives, scan_out shows the first
  // flop's unknown start value, which pins the chain length exactly
  task automatic check(int chain, int edge_index);
    int   source;
    logic expected;
    logic seen;
    source = edge_index - CHAIN_LENGTH[chain] + 1;
    seen   = scan_out[chain];
    if (source == -1) begin
      if (!$isunknown(seen)) mismatch(chain, edge_index, "unknown", seen);
      return;
    end
    if (source < 0) return;
    expected = sent[chain][source] ^ CHAIN_INVERTS[chain];
    compared++;
    if (seen !== expected) mismatch(chain, edge_index, expected ? "1" : "0", seen);
  endtask

  task automatic mismatch(int chain, int edge_index, string expected, logic seen);
    failures++;
    chain_bad[chain]++;
    if (chain_bad[chain] <= 3)
      $display("ERROR chain %0d after edge %0d: scan_out[%0d] is %b, expected %s",
               chain, edge_index, chain, seen, expected);
  endtask

  // Watchdog
  initial begin
    #(SCAN_PERIOD * 20000.0);
    $display("SCAN-SHIFT FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
