// YCoCg-R to RGB888 for three pixels, with the clamp of each colour

module ycocg_to_rgb (
  input  logic        clk,

  input  logic        valid_s9,
  input  logic [77:0] recon_s9,

  input  logic        valid_s10,
  output logic [71:0] pixels_s11
);

  // Inverse transform up to B and G
  logic signed [10:0] green_s10 [3];
  logic signed [10:0] blue_s10  [3];
  logic signed [8:0]  co_s10    [3];

  always_ff @(posedge clk) begin
    if (valid_s9) begin
      for (int j = 0; j < 3; j++) begin
        logic        [7:0] y;
        logic signed [8:0] co;
        logic signed [8:0] cg;
        logic signed [9:0] t;
        y  = recon_s9[26 * j +: 8];
        co = recon_s9[26 * j + 8 +: 9];
        cg = recon_s9[26 * j + 17 +: 9];
        t  = $signed({2'b0, y}) - 10'(cg >>> 1);
        green_s10[j] <= 11'(cg) + 11'(t);
        blue_s10[j]  <= 11'(t) - 11'(co >>> 1);
        co_s10[j]    <= co;
      end
    end
  end

  // Red and the clamps
  function automatic logic [7:0] clamp(input logic signed [10:0] value);
    if (value < 0) return 8'd0;
    if (value > 11'sd255) return 8'd255;
    return value[7:0];
  endfunction

  always_ff @(posedge clk) begin
    if (valid_s10) begin
      for (int j = 0; j < 3; j++) begin
        pixels_s11[24 * j +: 8]      <= clamp(blue_s10[j] + 11'(co_s10[j]));
        pixels_s11[24 * j + 8 +: 8]  <= clamp(green_s10[j]);
        pixels_s11[24 * j + 16 +: 8] <= clamp(blue_s10[j]);
      end
    end
  end

endmodule
