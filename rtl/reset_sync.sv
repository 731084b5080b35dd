// Reset synchronizer with a two-stage release pipeline
//
// The asynchronous reset clears the two synchronizer flops at once and is
// released through them on clk. Two further stages without reset follow, and
// only their output is the domain's reset, so its assertion also arrives on a
// clock edge and can be timed like any other path. The port logic takes the
// first of the two stages as well, so that its handshakes close in the same
// cycle as the rest of the domain enters reset.

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_early,
  output logic rst
);

  logic sync_meta;
  logic sync_release;

  // Synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_meta    <= 1'b0;
      sync_release <= 1'b0;
    end else begin
      sync_meta    <= 1'b1;
      sync_release <= sync_meta;
    end
  end

  // Release pipeline
  always_ff @(posedge clk) begin
    rst_early <= !sync_release;
    rst       <= rst_early;
  end

endmodule
