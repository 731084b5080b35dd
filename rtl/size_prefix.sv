// Size prefix of one component: class, new size, prefix length and the bits
// that the prefix and three residuals take

module size_prefix (
  input  logic [7:0] code,
  input  logic [3:0] previous,
  input  logic [5:0] previous_x3,
  output logic [4:0] kind,
  output logic [3:0] size,
  output logic [3:0] length,
  output logic [5:0] span
);

  logic [3:0] escape;
  logic [5:0] escape_x3;

  assign escape    = code[7:4];
  assign escape_x3 = {1'b0, escape, 1'b0} + {2'b0, escape};

  // Prefix classes: same, one larger, one smaller, zero, explicit
  assign kind[0] = !code[0];
  assign kind[1] = code[0] && !code[1];
  assign kind[2] = code[0] && code[1] && !code[2];
  assign kind[3] = code[0] && code[1] && code[2] && !code[3];
  assign kind[4] = code[0] && code[1] && code[2] && code[3];

  always_comb begin
    size   = escape;
    length = 4'd8;
    span   = 6'd8 + escape_x3;
    if (kind[0]) begin
      size   = previous;
      length = 4'd1;
      span   = 6'd1 + previous_x3;
    end else if (kind[1]) begin
      size   = previous + 4'd1;
      length = 4'd2;
      span   = 6'd5 + previous_x3;
    end else if (kind[2]) begin
      size   = previous - 4'd1;
      length = 4'd3;
      span   = previous_x3;
    end else if (kind[3]) begin
      size   = 4'd0;
      length = 4'd4;
      span   = 6'd4;
    end
  end

endmodule
