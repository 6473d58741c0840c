// ======================================================================
// four_state_tb.sv
// Unknown outputs after power-up and an ls_clk reset
// ======================================================================

`timescale 1ns/1ps

module four_state_tb;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------

  localparam real LS_PERIOD   = 1.0;
  localparam real DISP_PERIOD = 1.25;
  localparam real REG_PERIOD  = 4.0;

  logic ls_clk     = 1'b0;
  logic disp_clk   = 1'b0;
  logic reg_clk    = 1'b0;
  logic ls_rst_n   = 1'b0;
  logic disp_rst_n = 1'b0;
  logic reg_rst_n  = 1'b0;

  initial begin
    #0.137;
    forever #(LS_PERIOD / 2.0) ls_clk = ~ls_clk;
  end

  initial begin
    #0.311;
    forever #(DISP_PERIOD / 2.0) disp_clk = ~disp_clk;
  end

  initial begin
    #0.573;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  logic [3:0]   stream_valid = '0;
  logic [127:0] stream_data [4];
  wire  [3:0]   stream_ready;
  logic         packet_valid = 1'b0;
  logic [63:0]  packet_data  = '0;
  wire          packet_ready;

  logic         csr_req   = 1'b0;
  logic         csr_write = 1'b0;
  logic [7:0]   csr_addr  = '0;
  logic [31:0]  csr_wdata = '0;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;

  wire  [19:0]  phy0_word;
  wire  [19:0]  phy1_word;
  wire  [19:0]  phy2_word;
  wire  [19:0]  phy3_word;
  wire  [3:0]   phy_lane_active;
  wire  [15:0]  scan_out;

  initial for (int i = 0; i < 4; i++) stream_data[i] = '0;

  dptx dut (
    .ls_clk          (ls_clk),
    .disp_clk        (disp_clk),
    .reg_clk         (reg_clk),
    .ls_rst_n        (ls_rst_n),
    .disp_rst_n      (disp_rst_n),
    .reg_rst_n       (reg_rst_n),
    .stream0_valid   (stream_valid[0]),
    .stream0_ready   (stream_ready[0]),
    .stream0_data    (stream_data[0]),
    .stream1_valid   (stream_valid[1]),
    .stream1_ready   (stream_ready[1]),
    .stream1_data    (stream_data[1]),
    .stream2_valid   (stream_valid[2]),
    .stream2_ready   (stream_ready[2]),
    .stream2_data    (stream_data[2]),
    .stream3_valid   (stream_valid[3]),
    .stream3_ready   (stream_ready[3]),
    .stream3_data    (stream_data[3]),
    .packet_valid    (packet_valid),
    .packet_ready    (packet_ready),
    .packet_data     (packet_data),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .phy0_word       (phy0_word),
    .phy1_word       (phy1_word),
    .phy2_word       (phy2_word),
    .phy3_word       (phy3_word),
    .phy_lane_active (phy_lane_active),
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  // ----------------------------------------------------------------------
  // Unknown checks
  // ----------------------------------------------------------------------

  int  unknowns  = 0;
  int  failures  = 0;
  bit  armed     = 1'b0;
  int  unknown_by_output [string];

  function automatic void unknown(string name, logic [31:0] value);
    unknowns++;
    if (!unknown_by_output.exists(name)) unknown_by_output[name] = 0;
    unknown_by_output[name]++;
    if (unknowns <= 20)
      $display("UNKNOWN at %0.3f ns: %s = %b", $realtime, name, value);
  endfunction

  function automatic void fail(string text);
    failures++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // Outputs settle after the rising edge, so each is sampled on the
  // falling edge of its own clock
  always @(negedge ls_clk)
    if (armed) begin
      if ($isunknown(phy0_word))       unknown("phy0_word", 32'(phy0_word));
      if ($isunknown(phy1_word))       unknown("phy1_word", 32'(phy1_word));
      if ($isunknown(phy2_word))       unknown("phy2_word", 32'(phy2_word));
      if ($isunknown(phy3_word))       unknown("phy3_word", 32'(phy3_word));
      if ($isunknown(phy_lane_active)) unknown("phy_lane_active", 32'(phy_lane_active));
      if ($isunknown(scan_out))        unknown("scan_out", 32'(scan_out));
    end

  always @(negedge disp_clk)
    if (armed) begin
      for (int i = 0; i < 4; i++)
        if ($isunknown(stream_ready[i])) unknown($sformatf("stream%0d_ready", i), 32'(stream_ready[i]));
      if ($isunknown(packet_ready)) unknown("packet_ready", 32'(packet_ready));
    end

  always @(negedge reg_clk)
    if (armed) begin
      if ($isunknown(csr_ack))   unknown("csr_ack", 32'(csr_ack));
      if ($isunknown(csr_rdata)) unknown("csr_rdata", csr_rdata);
    end

  // ----------------------------------------------------------------------
  // Sources
  // ----------------------------------------------------------------------

  // Every source offers a new word whenever the last one was taken
  bit          traffic = 1'b0;
  int unsigned written [5];
  int unsigned phy_ones = 0;

  initial for (int i = 0; i < 5; i++) written[i] = 0;

  always @(posedge disp_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (stream_valid[i] && stream_ready[i] === 1'b1) written[i]++;
      stream_valid[i] <= traffic;
      stream_data[i]  <= {4{(i << 28) | written[i]}};
    end
    if (packet_valid && packet_ready === 1'b1) written[4]++;
    packet_valid <= traffic;
    packet_data  <= {2{32'h4000_0000 | written[4]}};
  end

  always @(posedge ls_clk)
    if (armed && phy0_word !== '0 && !$isunknown(phy0_word)) phy_ones++;

  // ----------------------------------------------------------------------
  // Register access
  // ----------------------------------------------------------------------

  localparam logic [7:0] ADDR_SLOT_TABLE   = 8'h00;
  localparam logic [7:0] ADDR_RATE         = 8'h08;
  localparam logic [7:0] ADDR_LANE_COUNT   = 8'h0C;
  localparam logic [7:0] ADDR_COMMIT       = 8'h0D;
  localparam logic [7:0] ADDR_LINK_STATUS  = 8'h10;

  task automatic csr_access(bit write, logic [7:0] address, logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    csr_req   <= 1'b1;
    csr_write <= write;
    csr_addr  <= address;
    csr_wdata <= data;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (csr_ack !== 1'b1 && cycles < 100);
    if (csr_ack !== 1'b1) fail($sformatf("access to %02h not acknowledged in 100 reg_clk cycles", address));
    read_data = csr_rdata;
    csr_req   <= 1'b0;
    csr_write <= 1'b0;
    @(posedge reg_clk);
  endtask

  task automatic csr_write_word(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    csr_access(1'b1, address, data, ignored);
  endtask

  // Streams 0 to 3 in turn, packets in every fourth slot
  task automatic load_one_lane();
    for (int n = 0; n < 8; n++) begin
      logic [31:0] word;
      word = '0;
      for (int k = 0; k < 8; k++) word[3*k +: 3] = ((8 * n + k) % 4 == 1) ? 3'd4 : 3'((8 * n + k) % 4);
      csr_write_word(ADDR_SLOT_TABLE + 8'(n), word);
    end
    for (int i = 0; i < 4; i++) csr_write_word(ADDR_RATE + 8'(i), 32'h000C_8000);
    csr_write_word(ADDR_LANE_COUNT, 32'd1);
    csr_write_word(ADDR_COMMIT, 32'd1);
  endtask

  task automatic wait_ls(int cycles);
    repeat (cycles) @(posedge ls_clk);
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    logic [31:0] data;

    // Power-up: all three resets together for ten reg_clk cycles
    #40.0;
    ls_rst_n   = 1'b1;
    disp_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    armed      = 1'b1;
    wait_ls(60);

    // Link committed to one lane, then traffic
    load_one_lane();
    wait_ls(40);
    if (phy_lane_active !== 4'b0001) fail($sformatf("phy_lane_active %b after the commit to one lane", phy_lane_active));
    traffic = 1'b1;
    wait_ls(800);
    if (written[0] == 0 || written[4] == 0) fail("the sources wrote no words");

    // ls_rst_n alone in mid-traffic at one lane
    @(posedge ls_clk);
    #0.23;
    ls_rst_n = 1'b0;
    #14.0;
    @(posedge ls_clk);
    #0.23;
    ls_rst_n = 1'b1;
    wait_ls(100);
    if (phy_lane_active !== 4'b1111) fail($sformatf("phy_lane_active %b after ls_rst_n, expected four lanes", phy_lane_active));
    csr_access(1'b0, ADDR_LINK_STATUS, '0, data);
    if (data !== 32'd4) fail($sformatf("LINK_STATUS %h after ls_rst_n, expected 4", data));
    wait_ls(600);
    if (phy_ones == 0) fail("phy0_word never left zero");

    report("");
  end

  task automatic report(string reason);
    if (reason == "" && unknowns == 0 && failures == 0)
      $display("FOUR-STATE PASS: no unknown output after reset, %0d ls_clk cycles", int'($realtime / LS_PERIOD));
    else begin
      foreach (unknown_by_output[name])
        $display("UNKNOWN %s in %0d samples", name, unknown_by_output[name]);
      $display("FOUR-STATE FAIL: %s%0d unknown output samples, %0d other errors", reason, unknowns, failures);
      $error("four-state run failed");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #20000.0;
    report("watchdog, ");
  end

endmodule
