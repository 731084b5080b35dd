// Buffer model step of one group: padding, new fullness and the next QP
module enc_rate (
  input  logic [7:0] fullness,
  input  logic [6:0] length,
  input  logic [1:0] real_pixels,
  input  logic [7:0] bias,
  input  logic       force_end,
  output logic [6:0] coded,
  output logic [7:0] fullness_next,
  output logic [2:0] qp_next
);

  logic [5:0] drain;
  logic [8:0] level;
  logic       underflow;
  logic [8:0] effective;

  assign drain = {1'b0, real_pixels, 3'b000};
  assign level = {1'b0, fullness} + {2'b00, length} - {3'b000, drain};
  assign underflow = level[8];

  // Padding
  assign coded = underflow ? 7'({1'b0, drain} - fullness) : length;
  assign fullness_next = underflow ? 8'd0 : level[7:0];

  // Threshold table
  assign effective = {1'b0, fullness_next} + {1'b0, bias};

  always_comb begin
    if (force_end) begin
      qp_next = 3'd7;
    end else if (effective <= 9'd105) begin
      qp_next = 3'd0;
    end else if (effective <= 9'd114) begin
      qp_next = 3'd1;
    end else if (effective <= 9'd123) begin
      qp_next = 3'd2;
    end else if (effective <= 9'd132) begin
      qp_next = 3'd3;
    end else if (effective <= 9'd141) begin
      qp_next = 3'd4;
    end else if (effective <= 9'd150) begin
      qp_next = 3'd5;
    end else if (effective <= 9'd159) begin
      qp_next = 3'd6;
    end else begin
      qp_next = 3'd7;
    end
  end

endmodule
