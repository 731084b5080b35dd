// Decoder demand model and the coded group's output registers
module enc_demand (
  input  logic        clk,
  input  logic        rst,
  input  logic        job_start,
  input  logic [10:0] tile_words,
  input  logic [2:0]  rate_slot,
  input  logic [6:0]  rate_coded,
  input  logic        rate_first,
  input  logic        rate_last,
  output logic        code_valid,
  output logic [1:0]  code_col,
  output logic [6:0]  code_len,
  output logic        code_demand,
  output logic        code_tile_last
);

  logic [7:0]  held [3];
  logic [10:0] words_left [3];
  logic [7:0]  held_current;
  logic [10:0] left_current;
  logic        demand;
  logic [7:0]  held_next;

  always_comb begin
    held_current = held[0];
    left_current = words_left[0];
    if (rate_slot[1]) begin
      held_current = held[1];
      left_current = words_left[1];
    end
    if (rate_slot[2]) begin
      held_current = held[2];
      left_current = words_left[2];
    end
    if (rate_first) begin
      held_current = 8'd0;
      left_current = tile_words;
    end
  end

  // A word is asked for below MAXGROUP bits
  assign demand = held_current < 8'd112 && left_current != 11'd0;
  assign held_next = held_current + {demand, 7'd0} - {1'b0, rate_coded};

  for (genvar c = 0; c < 3; c++) begin : g_column
    always_ff @(posedge clk) begin
      if (rst || job_start) begin
        held[c] <= 8'd0;
        words_left[c] <= 11'd0;
      end else if (rate_slot[c]) begin
        held[c] <= held_next;
        words_left[c] <= left_current - 11'(demand);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= |rate_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (|rate_slot) begin
      code_col <= {rate_slot[2], rate_slot[1]};
      code_len <= rate_coded;
      code_demand <= demand;
      code_tile_last <= rate_last;
    end
  end

endmodule
