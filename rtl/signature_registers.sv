// Signature registers of the ring clock domain
//
// The core's signatures are copied when the ring sees the acknowledge of a
// job that it requested, so they read as the values of the last completed
// job. The core holds them from its acknowledge until the next start, which
// the ring can only request after this copy. A ring reset clears them.

module signature_registers #(
  parameter int PIPES = 2
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                capture,
  input  logic [32*PIPES-1:0] core_signature,

  output logic [32*PIPES-1:0] signature
);

  always_ff @(posedge clk) begin
    if (rst) begin
      signature <= '0;
    end else if (capture) begin
      signature <= core_signature;
    end
  end

endmodule
