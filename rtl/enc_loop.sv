// Encoder loop: prediction, quantization, reconstruction and rate control of
// one group per cycle over three interleaved columns. The reconstructed last
// pixel (a) closes back to prediction, and the code length closes through the
// buffer model back to the QP of quantization, each over exactly three
// register stages. Pixels are 26 bits, Y in 7:0, Co in 16:8 and Cg in 25:17.
module enc_loop (
  input  logic        clk,
  input  logic        rst,
  input  logic        job_start,
  input  logic [2:0]  convert_slot,
  input  logic [77:0] convert_pixels,
  input  logic [5:0]  convert_predict,
  input  logic [1:0]  convert_real,
  input  logic        convert_first,
  input  logic        convert_last,
  input  logic [7:0]  convert_bias,
  input  logic        convert_force,
  input  logic [77:0] window_b,
  input  logic [25:0] window_c,
  output logic [2:0]  recon_slot,
  output logic [77:0] recon_pixels,
  output logic [26:0] recon_residual_y,
  output logic [29:0] recon_residual_co,
  output logic [29:0] recon_residual_cg,
  output logic [11:0] recon_size,
  output logic [23:0] recon_prefix,
  output logic [11:0] recon_prefix_length,
  output logic [1:0]  recon_real,
  output logic        recon_first,
  output logic [2:0]  rate_slot,
  output logic [6:0]  rate_coded,
  output logic        rate_first,
  output logic        rate_last
);

  // Median prediction of one component, values as 9-bit two's complement
  function automatic logic [8:0] predict(input logic [8:0] left, input logic [8:0] above,
                                         input logic [8:0] corner, input logic [1:0] mode,
                                         input logic [8:0] grey);
    logic signed [10:0] gradient;
    logic signed [10:0] left_wide;
    logic signed [10:0] above_wide;
    logic               left_over_above;
    logic               over_left;
    logic               over_above;
    logic [8:0]         median;
    left_wide = 11'($signed(left));
    above_wide = 11'($signed(above));
    gradient = left_wide + above_wide - 11'($signed(corner));
    left_over_above = left_wide > above_wide;
    over_left = gradient > left_wide;
    over_above = gradient > above_wide;
    if (over_left != over_above) begin
      median = gradient[8:0];
    end else if (over_left) begin
      median = left_over_above ? left : above;
    end else begin
      median = left_over_above ? above : left;
    end
    case (mode)
      2'd0: predict = median;
      2'd1: predict = left;
      2'd2: predict = above;
      default: predict = grey;
    endcase
  endfunction

  // Rounded shift by the QP, saturated to the cap
  function automatic logic [9:0] quantize(input logic [9:0] residual, input logic [2:0] qp,
                                          input logic luma);
    logic signed [10:0] rounded;
    logic signed [10:0] limit;
    logic [10:0]        half;
    half = qp == 3'd0 ? 11'd0 : 11'd1 << (qp - 3'd1);
    limit = luma ? 11'sd255 : 11'sd511;
    rounded = 11'($signed(residual)) + $signed(half);
    if (rounded > limit) begin
      rounded = limit;
    end
    rounded = rounded >>> qp;
    quantize = qp == 3'd7 ? 10'd0 : rounded[9:0];
  endfunction

  // Smallest two's-complement size of three residuals
  function automatic logic [3:0] size_of(input logic [9:0] first, input logic [9:0] second,
                                         input logic [9:0] third);
    logic [8:0] change;
    size_of = (first | second | third) == 10'd0 ? 4'd0 : 4'd1;
    change = (first[8:0] ^ first[9:1]) | (second[8:0] ^ second[9:1]) | (third[8:0] ^ third[9:1]);
    for (int i = 0; i < 9; i++) begin
      if (change[i]) begin
        size_of = 4'(i + 2);
      end
    end
  endfunction

  // Size prefix against the previous size
  function automatic logic [11:0] prefix_of(input logic [3:0] size, input logic [3:0] previous);
    if (size == previous) begin
      prefix_of = {4'd1, 8'b0000_0000};
    end else if (size == previous + 4'd1) begin
      prefix_of = {4'd2, 8'b0000_0001};
    end else if (size + 4'd1 == previous) begin
      prefix_of = {4'd3, 8'b0000_0011};
    end else if (size == 4'd0) begin
      prefix_of = {4'd4, 8'b0000_0111};
    end else begin
      prefix_of = {4'd8, size, 4'b1111};
    end
  endfunction

  // Column loop state. A tile needs no clear here, because its last group
  // leaves F and the sizes at 0, and with no end bias the next QP is 0.
  logic [25:0] left_pixel [3];
  logic [2:0]  qp [3];
  logic [7:0]  fullness [3];
  logic [11:0] size_previous [3];

  // Stage 1: prediction and residual
  logic [25:0] left_current;
  logic [25:0] corner [3];
  logic [25:0] above [3];
  logic [25:0] prediction [3];
  logic [86:0] residual;

  assign left_current = ({26{convert_slot[0]}} & left_pixel[0])
                      | ({26{convert_slot[1]}} & left_pixel[1])
                      | ({26{convert_slot[2]}} & left_pixel[2]);

  assign corner[0] = window_c;
  assign corner[1] = window_b[25:0];
  assign corner[2] = window_b[51:26];
  assign above[0] = window_b[25:0];
  assign above[1] = window_b[51:26];
  assign above[2] = window_b[77:52];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [8:0] y_residual;
      logic [9:0] co_residual;
      logic [9:0] cg_residual;
      prediction[k][7:0] = 8'(predict({1'b0, left_current[7:0]}, {1'b0, above[k][7:0]},
                                      {1'b0, corner[k][7:0]}, convert_predict[2*k +: 2], 9'd128));
      prediction[k][16:8] = predict(left_current[16:8], above[k][16:8], corner[k][16:8],
                                    convert_predict[2*k +: 2], 9'd0);
      prediction[k][25:17] = predict(left_current[25:17], above[k][25:17], corner[k][25:17],
                                     convert_predict[2*k +: 2], 9'd0);
      y_residual = {1'b0, convert_pixels[26*k +: 8]} - {1'b0, prediction[k][7:0]};
      co_residual = 10'($signed(convert_pixels[26*k+8 +: 9])) - 10'($signed(prediction[k][16:8]));
      cg_residual = 10'($signed(convert_pixels[26*k+17 +: 9])) - 10'($signed(prediction[k][25:17]));
      residual[9*k +: 9] = y_residual;
      residual[27+10*k +: 10] = co_residual;
      residual[57+10*k +: 10] = cg_residual;
    end
  end

  logic [2:0]  predict_slot;
  logic [77:0] predict_prediction;
  logic [86:0] predict_residual;
  logic [1:0]  predict_real;
  logic        predict_first;
  logic        predict_last;
  logic [7:0]  predict_bias;
  logic        predict_force;

  always_ff @(posedge clk) begin
    if (rst) begin
      predict_slot <= 3'b000;
    end else begin
      predict_slot <= convert_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (|convert_slot) begin
      predict_prediction <= {prediction[2], prediction[1], prediction[0]};
      predict_residual <= residual;
      predict_real <= convert_real;
      predict_first <= convert_first;
      predict_last <= convert_last;
      predict_bias <= convert_bias;
      predict_force <= convert_force;
    end
  end

  // Stage 2: quantization with the column's QP
  logic [2:0]  qp_current;
  logic [86:0] quantized;

  assign qp_current = ({3{predict_slot[0]}} & qp[0])
                    | ({3{predict_slot[1]}} & qp[1])
                    | ({3{predict_slot[2]}} & qp[2]);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      quantized[9*k +: 9] = 9'(quantize({predict_residual[9*k+8], predict_residual[9*k +: 9]},
                                        qp_current, 1'b1));
      quantized[27+10*k +: 10] = quantize(predict_residual[27+10*k +: 10], qp_current, 1'b0);
      quantized[57+10*k +: 10] = quantize(predict_residual[57+10*k +: 10], qp_current, 1'b0);
    end
  end

  logic [2:0]  quant_slot;
  logic [77:0] quant_prediction;
  logic [86:0] quant_residual;
  logic [2:0]  quant_qp;
  logic [1:0]  quant_real;
  logic        quant_first;
  logic        quant_last;
  logic [7:0]  quant_bias;
  logic        quant_force;

  always_ff @(posedge clk) begin
    if (rst) begin
      quant_slot <= 3'b000;
    end else begin
      quant_slot <= predict_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (|predict_slot) begin
      quant_prediction <= predict_prediction;
      quant_residual <= quantized;
      quant_qp <= qp_current;
      quant_real <= predict_real;
      quant_first <= predict_first;
      quant_last <= predict_last;
      quant_bias <= predict_bias;
      quant_force <= predict_force;
    end
  end

  // Stage 3: reconstruction, sizes and code length
  logic [77:0] reconstructed;
  logic [11:0] size;
  logic [11:0] size_current;
  logic [23:0] prefix;
  logic [11:0] prefix_length;
  logic [6:0]  length;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [8:0]  y_step;
      logic [9:0]  y_sum;
      logic [9:0]  co_step;
      logic [10:0] co_sum;
      logic [9:0]  cg_step;
      logic [10:0] cg_sum;
      y_step = quant_residual[9*k +: 9] << quant_qp;
      y_sum = {2'b00, quant_prediction[26*k +: 8]} + 10'($signed(y_step));
      if (y_sum[9]) begin
        reconstructed[26*k +: 8] = 8'd0;
      end else if (y_sum[8]) begin
        reconstructed[26*k +: 8] = 8'd255;
      end else begin
        reconstructed[26*k +: 8] = y_sum[7:0];
      end
      co_step = quant_residual[27+10*k +: 10] << quant_qp;
      co_sum = 11'($signed(quant_prediction[26*k+8 +: 9])) + 11'($signed(co_step));
      cg_step = quant_residual[57+10*k +: 10] << quant_qp;
      cg_sum = 11'($signed(quant_prediction[26*k+17 +: 9])) + 11'($signed(cg_step));
      reconstructed[26*k+8 +: 9] = co_sum[10:8] == 3'b000 || co_sum[10:8] == 3'b111 ? co_sum[8:0]
                                 : co_sum[10] ? 9'h100 : 9'h0ff;
      reconstructed[26*k+17 +: 9] = cg_sum[10:8] == 3'b000 || cg_sum[10:8] == 3'b111 ? cg_sum[8:0]
                                  : cg_sum[10] ? 9'h100 : 9'h0ff;
    end
  end

  assign size_current = ({12{quant_slot[0]}} & size_previous[0])
                      | ({12{quant_slot[1]}} & size_previous[1])
                      | ({12{quant_slot[2]}} & size_previous[2]);

  assign size[3:0] = size_of({quant_residual[8], quant_residual[8:0]},
                             {quant_residual[17], quant_residual[17:9]},
                             {quant_residual[26], quant_residual[26:18]});
  assign size[7:4] = size_of(quant_residual[36:27], quant_residual[46:37], quant_residual[56:47]);
  assign size[11:8] = size_of(quant_residual[66:57], quant_residual[76:67], quant_residual[86:77]);

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [11:0] field;
      field = prefix_of(size[4*j +: 4], size_current[4*j +: 4]);
      prefix[8*j +: 8] = field[7:0];
      prefix_length[4*j +: 4] = field[11:8];
    end
  end

  assign length = 7'd3 * (7'(size[3:0]) + 7'(size[7:4]) + 7'(size[11:8]))
                + 7'(prefix_length[3:0]) + 7'(prefix_length[7:4]) + 7'(prefix_length[11:8]);

  logic [6:0] recon_length;
  logic       recon_last;
  logic [7:0] recon_bias;
  logic       recon_force;

  always_ff @(posedge clk) begin
    if (rst) begin
      recon_slot <= 3'b000;
    end else begin
      recon_slot <= quant_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (|quant_slot) begin
      recon_pixels <= reconstructed;
      recon_residual_y <= quant_residual[26:0];
      recon_residual_co <= quant_residual[56:27];
      recon_residual_cg <= quant_residual[86:57];
      recon_size <= size;
      recon_prefix <= prefix;
      recon_prefix_length <= prefix_length;
      recon_length <= length;
      recon_real <= quant_real;
      recon_first <= quant_first;
      recon_last <= quant_last;
      recon_bias <= quant_bias;
      recon_force <= quant_force;
    end
  end

  // Stage 4: buffer model and next QP
  logic [7:0] fullness_current;
  logic [6:0] coded;
  logic [7:0] fullness_next;
  logic [2:0] qp_next;

  assign fullness_current = ({8{recon_slot[0]}} & fullness[0])
                          | ({8{recon_slot[1]}} & fullness[1])
                          | ({8{recon_slot[2]}} & fullness[2]);

  enc_rate u_rate (
    .fullness      (fullness_current),
    .length        (recon_length),
    .real_pixels   (recon_real),
    .bias          (recon_bias),
    .force_end     (recon_force),
    .coded         (coded),
    .fullness_next (fullness_next),
    .qp_next       (qp_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rate_slot <= 3'b000;
    end else begin
      rate_slot <= recon_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (|recon_slot) begin
      rate_coded <= coded;
      rate_first <= recon_first;
      rate_last <= recon_last;
    end
  end

  // Loop state writes, each in its column's slot
  for (genvar c = 0; c < 3; c++) begin : g_column
    always_ff @(posedge clk) begin
      if (quant_slot[c]) begin
        left_pixel[c] <= reconstructed[77:52];
      end
    end

    always_ff @(posedge clk) begin
      if (rst || job_start) begin
        size_previous[c] <= 12'd0;
      end else if (quant_slot[c]) begin
        size_previous[c] <= size;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || job_start) begin
        qp[c] <= 3'd0;
        fullness[c] <= 8'd0;
      end else if (recon_slot[c]) begin
        qp[c] <= qp_next;
        fullness[c] <= fullness_next;
      end
    end
  end

endmodule
