// Two-flop synchronizer
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // No reset on purpose: the output must show the far side's real level as soon
  // as the local reset ends, so a handshake never mistakes a cleared flop for an
  // idle line.
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
