// ======================================================================
// fakeregfile_128x64.v
// Simulation model of the 128x64 register file macro
// ======================================================================

module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  rclk,
  ren_in,
  waddr_in,
  wclk,
  wdata_in,
  wen_in,
  wmask_in
);

  output reg [63:0] rdata_out;
  input      [6:0]  raddr_in;
  input             rclk;
  input             ren_in;
  input      [6:0]  waddr_in;
  input             wclk;
  input      [63:0] wdata_in;
  input             wen_in;
  input      [63:0] wmask_in;

  reg [63:0] memory [0:127];

  // Masked write
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Synchronous read, output held between reads
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
