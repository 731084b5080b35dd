// Group code assembly: each component's prefix and three residuals, then the
// Y, Co and Cg codes placed one after the other from bit 0. Residuals are
// masked to their size, so every bit above the code stays zero and doubles as
// padding. Two stages, the first builds the component codes and the second
// places them.
module residual_encoder (
  input  logic         clk,
  input  logic         rst,
  input  logic [2:0]   recon_slot,
  input  logic [26:0]  recon_residual_y,
  input  logic [29:0]  recon_residual_co,
  input  logic [29:0]  recon_residual_cg,
  input  logic [11:0]  recon_size,
  input  logic [23:0]  recon_prefix,
  input  logic [11:0]  recon_prefix_length,
  output logic [111:0] code_bits
);

  // Prefix, then residuals of pixels 0, 1 and 2
  function automatic logic [37:0] component(input logic [29:0] residuals, input logic [3:0] size,
                                            input logic [7:0] prefix, input logic [3:0] prefix_length);
    logic [9:0]  mask;
    logic [29:0] packed_residuals;
    mask = ~(10'h3ff << size);
    packed_residuals = 30'(residuals[9:0] & mask)
                     | (30'(residuals[19:10] & mask) << size)
                     | (30'(residuals[29:20] & mask) << (5'(size) << 1));
    component = 38'(prefix) | (38'(packed_residuals) << prefix_length);
  endfunction

  logic [29:0] residual_y_wide;

  assign residual_y_wide = {recon_residual_y[26], recon_residual_y[26:18],
                            recon_residual_y[17], recon_residual_y[17:9],
                            recon_residual_y[8], recon_residual_y[8:0]};

  logic       build_valid;
  logic [37:0] build_y;
  logic [37:0] build_co;
  logic [37:0] build_cg;
  logic [5:0]  build_offset_co;
  logic [6:0]  build_offset_cg;
  logic [5:0]  length_y;
  logic [5:0]  length_co;

  assign length_y = 6'(recon_prefix_length[3:0]) + 6'd3 * 6'(recon_size[3:0]);
  assign length_co = 6'(recon_prefix_length[7:4]) + 6'd3 * 6'(recon_size[7:4]);

  always_ff @(posedge clk) begin
    if (rst) begin
      build_valid <= 1'b0;
    end else begin
      build_valid <= |recon_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (|recon_slot) begin
      build_y <= component(residual_y_wide, recon_size[3:0], recon_prefix[7:0], recon_prefix_length[3:0]);
      build_co <= component(recon_residual_co, recon_size[7:4], recon_prefix[15:8], recon_prefix_length[7:4]);
      build_cg <= component(recon_residual_cg, recon_size[11:8], recon_prefix[23:16], recon_prefix_length[11:8]);
      build_offset_co <= length_y;
      build_offset_cg <= 7'(length_y) + 7'(length_co);
    end
  end

  // Placement
  always_ff @(posedge clk) begin
    if (build_valid) begin
      code_bits <= 112'(build_y)
                 | (112'(build_co) << build_offset_co)
                 | (112'(build_cg) << build_offset_cg);
    end
  end

endmodule
