// ======================================================================
// sync_cell.sv
// Two-flop synchronizer for signals crossing into clk
// ======================================================================

module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset: the output follows the input within two edges of a running
  // clock, and every user holds its own state in reset longer than that.
  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;

  always_ff @(posedge clk) begin
    first  <= d;
    second <= first;
  end

  assign q = second;

endmodule
