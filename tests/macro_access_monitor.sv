// ======================================================================
// macro_access_monitor.sv
// Clock edges and enabled edges at each macro port
// ======================================================================

`timescale 1ns/1ps

module macro_access_monitor (
  input wire rclk,
  input wire ren_in,
  input wire wclk,
  input wire wen_in
);

  longint read_edges      = 0;
  longint read_accesses   = 0;
  longint read_unknown    = 0;
  longint write_edges     = 0;
  longint write_accesses  = 0;
  longint write_unknown   = 0;

  // Rising edges to 1 only. The enable is taken as the model takes it, at
  // the edge and before the registers that drive it change.
  always @(posedge rclk)
    if (rclk === 1'b1) begin
      read_edges++;
      if (ren_in === 1'b1) read_accesses++;
      else if (ren_in !== 1'b0) read_unknown++;
    end

  always @(posedge wclk)
    if (wclk === 1'b1) begin
      write_edges++;
      if (wen_in === 1'b1) write_accesses++;
      else if (wen_in !== 1'b0) write_unknown++;
    end

  // One line for each pin, gathered from the log
  final begin
    $display("ACCESSES %m rclk %0d %0d %0d %0.3f", read_edges, read_accesses, read_unknown, $realtime);
    $display("ACCESSES %m wclk %0d %0d %0d %0.3f", write_edges, write_accesses, write_unknown, $realtime);
  end

endmodule

bind fakeregfile_128x64 macro_access_monitor u_access_monitor (.rclk, .ren_in, .wclk, .wen_in);
bind fakeregfile_64x64  macro_access_monitor u_access_monitor (.rclk, .ren_in, .wclk, .wen_in);
