// Decoder reconstruction: prediction, inverse-quantized residual and saturation
//
// The prediction of every pixel and component is taken in the first stage
// from the column's last reconstructed pixel a and the line above, the step
// q << s is added in the second, and the sum saturates in the third, where
// pixel 2 becomes the column's next a. Line-above differences b - c and the
// b > c compares arrive precomputed, so only the compares against a, one add
// and the selection sit on the three-cycle loop. The gradient a + b - c is
// kept to 9 bits because it is used only where it is the median, and so in
// range.

module dec_recon (
  input  logic         clk,

  input  logic         valid_s6,
  input  logic [1:0]   col_s6,
  input  logic [5:0]   select_s6,
  input  logic [103:0] above_s6,
  input  logic [80:0]  difference_s6,
  input  logic [8:0]   above_over_s6,

  input  logic         valid_s7,
  input  logic [8:0]   step_y_s7  [3],
  input  logic [9:0]   step_co_s7 [3],
  input  logic [9:0]   step_cg_s7 [3],

  input  logic         valid_s8,
  input  logic [2:0]   hot_s8,

  output logic [77:0]  recon_s9
);

  localparam logic [1:0] PREDICT_GREY   = 2'd0;
  localparam logic [1:0] PREDICT_LEFT   = 2'd1;
  localparam logic [1:0] PREDICT_ABOVE  = 2'd2;

  // Median of a, b and a + b - c, all components as 9-bit two's complement
  function automatic logic [8:0] median(input logic signed [8:0] a,
                                        input logic signed [8:0] b,
                                        input logic signed [8:0] b_minus_c,
                                        input logic signed [8:0] c,
                                        input logic              b_over_c);
    logic               a_over_c;
    logic               a_not_below_b;
    logic signed [8:0]  gradient;
    a_over_c      = a > c;
    a_not_below_b = a >= b;
    gradient      = a + b_minus_c;
    if (!a_over_c && !b_over_c) return a_not_below_b ? b : a;
    if (a_over_c && b_over_c) return a_not_below_b ? a : b;
    return gradient;
  endfunction

  // Column's last pixel
  logic [25:0] left [3];
  logic [25:0] left_now;

  assign left_now = left[col_s6];

  column_in_range_s6: assert property (@(posedge clk)
      !(valid_s6 && col_s6 == 2'd3));

  // Stage 1: prediction
  logic [8:0] predicted_s7 [3][3];

  always_ff @(posedge clk) begin
    if (valid_s6) begin
      for (int j = 0; j < 3; j++) begin
        for (int k = 0; k < 3; k++) begin
          logic [8:0] a;
          logic [8:0] b;
          logic [8:0] c;
          if (k == 0) begin
            a = {1'b0, left_now[7:0]};
            b = {1'b0, above_s6[26 * (j + 1) +: 8]};
            c = {1'b0, above_s6[26 * j +: 8]};
          end else begin
            a = left_now[9 * k - 1 +: 9];
            b = above_s6[26 * (j + 1) + 9 * k - 1 +: 9];
            c = above_s6[26 * j + 9 * k - 1 +: 9];
          end
          case (select_s6[2 * j +: 2])
            PREDICT_GREY:  predicted_s7[j][k] <= (k == 0) ? 9'd128 : 9'd0;
            PREDICT_LEFT:  predicted_s7[j][k] <= a;
            PREDICT_ABOVE: predicted_s7[j][k] <= b;
            default:       predicted_s7[j][k] <= median(a, b, difference_s6[27 * j + 9 * k +: 9], c,
                                                        above_over_s6[3 * j + k]);
          endcase
        end
      end
    end
  end

  // Stage 2: add the step
  logic signed [9:0]  sum_y_s8  [3];
  logic signed [10:0] sum_co_s8 [3];
  logic signed [10:0] sum_cg_s8 [3];

  always_ff @(posedge clk) begin
    if (valid_s7) begin
      for (int j = 0; j < 3; j++) begin
        sum_y_s8[j]  <= $signed({2'b0, predicted_s7[j][0][7:0]}) + 10'($signed(step_y_s7[j]));
        sum_co_s8[j] <= 11'($signed(predicted_s7[j][1])) + 11'($signed(step_co_s7[j]));
        sum_cg_s8[j] <= 11'($signed(predicted_s7[j][2])) + 11'($signed(step_cg_s7[j]));
      end
    end
  end

  // Stage 3: saturate
  logic [25:0] saturated [3];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      if (sum_y_s8[j] < 0)             saturated[j][7:0] = 8'd0;
      else if (sum_y_s8[j] > 10'sd255) saturated[j][7:0] = 8'd255;
      else                             saturated[j][7:0] = sum_y_s8[j][7:0];
      if (sum_co_s8[j] < -11'sd256)     saturated[j][16:8] = 9'h100;
      else if (sum_co_s8[j] > 11'sd255) saturated[j][16:8] = 9'h0ff;
      else                              saturated[j][16:8] = sum_co_s8[j][8:0];
      if (sum_cg_s8[j] < -11'sd256)     saturated[j][25:17] = 9'h100;
      else if (sum_cg_s8[j] > 11'sd255) saturated[j][25:17] = 9'h0ff;
      else                              saturated[j][25:17] = sum_cg_s8[j][8:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (hot_s8[c]) left[c] <= saturated[2];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s8) recon_s9 <= {saturated[2], saturated[1], saturated[0]};
  end

endmodule
