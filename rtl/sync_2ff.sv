// Two-flop synchronizer into the domain of clk
//
// The flops have no reset. They keep sampling through a reset of either
// domain, so the receiving side always sees the sender's present level.

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
