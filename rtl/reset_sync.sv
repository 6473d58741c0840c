// ======================================================================
// reset_sync.sv
// Asynchronous low reset to synchronous high reset
// ======================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  // The scan flip-flops have no asynchronous reset, so both the assertion
  // and the release reach the domain two edges after the input changes.
  logic first;
  logic second;

  always_ff @(posedge clk) begin
    first  <= ~reset_n_in;
    second <= first;
  end

  assign reset = second;

endmodule
