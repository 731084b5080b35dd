// Residual decoder: the nine residuals of a group from its parsed fields, and
// their inverse quantization q << s

module residual_decoder (
  input  logic         clk,

  input  logic         valid_s3,
  input  logic [143:0] window_s3,
  input  logic [6:0]   start_co_residuals_s3,
  input  logic [6:0]   start_cg_s3,
  input  logic [3:0]   length_y_s3,
  input  logic [3:0]   size_y_s3,
  input  logic [3:0]   size_co_s3,
  input  logic [3:0]   length_cg_s3,
  input  logic [3:0]   size_cg_s3,
  input  logic [2:0]   qp_s3,

  input  logic         valid_s4,
  input  logic         valid_s5,
  input  logic         valid_s6,

  output logic [8:0]   step_y_s7  [3],
  output logic [9:0]   step_co_s7 [3],
  output logic [9:0]   step_cg_s7 [3]
);

  // One residual of a component, sign-extended from its size
  function automatic logic [9:0] residual(input logic [29:0] field,
                                          input logic [3:0]  size,
                                          input logic [1:0]  index);
    logic [29:0] shifted;
    logic [9:0]  mask;
    logic [9:0]  value;
    logic        sign;
    shifted = field >> (6'(index) * 6'(size));
    mask    = (10'd1 << size) - 10'd1;
    value   = shifted[9:0] & mask;
    sign    = (size != 4'd0) && shifted[5'(size) - 5'd1];
    return sign ? (value | ~mask) : value;
  endfunction

  // Component fields
  logic [29:0] field_y_s4;
  logic [29:0] field_co_s4;
  logic [37:0] code_cg_s4;
  logic [3:0]  length_cg_s4;
  logic [3:0]  size_y_s4;
  logic [3:0]  size_co_s4;
  logic [3:0]  size_cg_s4;
  logic [2:0]  qp_s4;

  always_ff @(posedge clk) begin
    if (valid_s3) begin
      field_y_s4   <= 30'(window_s3[52:0] >> length_y_s3);
      field_co_s4  <= 30'(window_s3[90:0] >> start_co_residuals_s3);
      code_cg_s4   <= 38'(window_s3 >> start_cg_s3);
      length_cg_s4 <= length_cg_s3;
      size_y_s4    <= size_y_s3;
      size_co_s4   <= size_co_s3;
      size_cg_s4   <= size_cg_s3;
      qp_s4        <= qp_s3;
    end
  end

  logic [29:0] field_y_s5;
  logic [29:0] field_co_s5;
  logic [29:0] field_cg_s5;
  logic [3:0]  size_y_s5;
  logic [3:0]  size_co_s5;
  logic [3:0]  size_cg_s5;
  logic [2:0]  qp_s5;

  always_ff @(posedge clk) begin
    if (valid_s4) begin
      field_y_s5  <= field_y_s4;
      field_co_s5 <= field_co_s4;
      field_cg_s5 <= 30'(code_cg_s4 >> length_cg_s4);
      size_y_s5   <= size_y_s4;
      size_co_s5  <= size_co_s4;
      size_cg_s5  <= size_cg_s4;
      qp_s5       <= qp_s4;
    end
  end

  // Residuals
  logic [8:0] quantized_y_s6  [3];
  logic [9:0] quantized_co_s6 [3];
  logic [9:0] quantized_cg_s6 [3];
  logic [2:0] qp_s6;

  always_ff @(posedge clk) begin
    if (valid_s5) begin
      for (int j = 0; j < 3; j++) begin
        quantized_y_s6[j]  <= 9'(residual(field_y_s5, size_y_s5, 2'(j)));
        quantized_co_s6[j] <= residual(field_co_s5, size_co_s5, 2'(j));
        quantized_cg_s6[j] <= residual(field_cg_s5, size_cg_s5, 2'(j));
      end
      qp_s6 <= qp_s5;
    end
  end

  // Inverse quantization
  always_ff @(posedge clk) begin
    if (valid_s6) begin
      for (int j = 0; j < 3; j++) begin
        step_y_s7[j]  <= (qp_s6 == 3'd7) ? 9'd0 : quantized_y_s6[j] << qp_s6;
        step_co_s7[j] <= (qp_s6 == 3'd7) ? 10'd0 : quantized_co_s6[j] << qp_s6;
        step_cg_s7[j] <= (qp_s6 == 3'd7) ? 10'd0 : quantized_cg_s6[j] << qp_s6;
      end
    end
  end

endmodule
