// Encoder intake: tile geometry of each column, line-store read requests and
// the fill of a short last group. Every column keeps its own position in its
// tile (pixels left, place in the line, line-store read pointer) and steps it
// by one group in the cycle in which that column's group arrives. The group
// leaves with its prediction modes, drain and the rate-control terms that the
// column's next group will need.
module enc_geometry (
  input  logic        clk,
  input  logic        rst,
  input  logic        job_start,
  input  logic [7:0]  cfg_w,
  input  logic [7:0]  cfg_h,
  input  logic        enc_valid,
  input  logic [1:0]  enc_col,
  input  logic [71:0] enc_pixels,
  output logic        ls_ren,
  output logic [6:0]  ls_raddr,
  output logic [10:0] tile_words,
  output logic [2:0]  intake_slot,
  output logic [71:0] intake_pixels,
  output logic [5:0]  intake_predict,
  output logic [1:0]  intake_real,
  output logic        intake_first,
  output logic        intake_last,
  output logic [7:0]  intake_bias,
  output logic        intake_force,
  output logic [1:0]  intake_shift,
  output logic        intake_read
);

  localparam logic [1:0] PREDICT_MEDIAN = 2'd0;
  localparam logic [1:0] PREDICT_LEFT = 2'd1;
  localparam logic [1:0] PREDICT_ABOVE = 2'd2;
  localparam logic [1:0] PREDICT_GREY = 2'd3;

  typedef struct packed {
    logic [14:0] remain;
    logic [7:0]  line_left;
    logic        line_start;
    logic        top_line;
    logic        first;
    logic [7:0]  bias;
    logic [6:0]  read_addr;
    logic [1:0]  read_slot;
    logic        read_live;
  } column_state_t;

  // Job constants
  logic [14:0] tile_pixels;
  logic [7:0]  wrap_step;
  logic [7:0]  read_lead;
  logic [5:0]  read_start;

  always_ff @(posedge clk) begin
    if (job_start) begin
      tile_pixels <= 15'(cfg_w * cfg_h);
    end
  end

  assign tile_words = tile_pixels[14:4];
  assign wrap_step = cfg_w - 8'd3;
  assign read_lead = 8'd2 - cfg_w;
  assign read_start = 6'd42 + read_lead[7:2];

  // A group reads the entry of pixel 3g + 2 - W. The read pointer starts at
  // that entry modulo 42, and reads begin when it wraps to entry 0.

  // Column state
  column_state_t state [3];
  column_state_t current;
  column_state_t next;
  column_state_t restart [3];

  always_comb begin
    current = state[0];
    if (enc_col == 2'd1) begin
      current = state[1];
    end
    if (enc_col == 2'd2) begin
      current = state[2];
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_restart
    always_comb begin
      restart[c].remain = 15'd0;
      restart[c].line_left = cfg_w;
      restart[c].line_start = 1'b1;
      restart[c].top_line = 1'b1;
      restart[c].first = 1'b1;
      restart[c].bias = 8'd0;
      restart[c].read_addr = 7'(42 * c) + {1'b0, read_start};
      restart[c].read_slot = read_lead[1:0];
      restart[c].read_live = 1'b0;
    end
  end

  // Group position
  logic [14:0] remain;
  logic        last;
  logic [1:0]  real_pixels;
  logic        near_end;
  logic        wrap;

  assign remain = current.first ? tile_pixels : current.remain;
  assign last = remain[14:2] == 13'd0;
  assign real_pixels = last ? remain[1:0] : 2'd3;
  assign near_end = remain[14:6] == 9'd0;
  assign wrap = current.line_left <= 8'd3;

  // Rate-control terms of the next group. Its bias 211 - 12 r grows by 12 a
  // group over the last 17 groups, so it is counted from remain, in pixels.
  logic       force_next;
  logic [7:0] bias_next;

  assign force_next = near_end && remain[5:0] >= 6'd4 && remain[5:0] <= 6'd9;

  always_comb begin
    bias_next = 8'd0;
    if (near_end && remain[5:0] >= 6'd52 && remain[5:0] <= 6'd54) begin
      bias_next = 8'd7;
    end else if (near_end && remain[5:0] >= 6'd10 && remain[5:0] <= 6'd51) begin
      bias_next = current.bias + 8'd12;
    end
  end

  // Prediction modes
  logic [2:0] on_top;
  logic [2:0] at_start;
  logic [5:0] predict;

  assign on_top[0] = current.top_line;
  assign on_top[1] = current.top_line && current.line_left != 8'd1;
  assign on_top[2] = current.top_line && current.line_left > 8'd2;
  assign at_start[0] = current.line_start;
  assign at_start[1] = current.line_left == 8'd1;
  assign at_start[2] = current.line_left == 8'd2;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (current.first) begin
        predict[2*k +: 2] = PREDICT_GREY;
      end else if (on_top[k]) begin
        predict[2*k +: 2] = PREDICT_LEFT;
      end else if (at_start[k]) begin
        predict[2*k +: 2] = PREDICT_ABOVE;
      end else begin
        predict[2*k +: 2] = PREDICT_MEDIAN;
      end
    end
  end

  // Line-store read
  logic read_advance;
  logic read_wrap;

  assign read_advance = current.read_slot != 2'd0;
  assign read_wrap = current.read_addr == 7'(42 * enc_col + 41);
  assign ls_ren = enc_valid && current.read_live;
  assign ls_raddr = current.read_addr;

  // Step by one group
  always_comb begin
    next = current;
    next.remain = remain - 15'd3;
    next.line_left = wrap ? current.line_left + wrap_step : current.line_left - 8'd3;
    next.line_start = current.line_left == 8'd3;
    next.top_line = current.top_line && !wrap;
    next.first = 1'b0;
    next.bias = bias_next;
    next.read_slot = current.read_slot + 2'd3;
    if (read_advance) begin
      next.read_addr = read_wrap ? 7'(42 * enc_col) : current.read_addr + 7'd1;
      next.read_live = current.read_live || read_wrap;
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_state
    always_ff @(posedge clk) begin
      if (rst) begin
        state[c] <= '0;
      end else if (job_start) begin
        state[c] <= restart[c];
      end else if (enc_valid && enc_col == 2'(c)) begin
        state[c] <= last ? restart[c] : next;
      end
    end
  end

  // Short group fill
  logic [71:0] filled;

  always_comb begin
    filled = enc_pixels;
    if (real_pixels == 2'd1) begin
      filled[47:24] = enc_pixels[23:0];
    end
    if (real_pixels != 2'd3) begin
      filled[71:48] = real_pixels == 2'd1 ? enc_pixels[23:0] : enc_pixels[47:24];
    end
  end

  // Intake registers
  always_ff @(posedge clk) begin
    if (rst) begin
      intake_slot <= 3'b000;
    end else begin
      intake_slot[0] <= enc_valid && enc_col == 2'd0;
      intake_slot[1] <= enc_valid && enc_col == 2'd1;
      intake_slot[2] <= enc_valid && enc_col == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (enc_valid) begin
      intake_pixels <= filled;
      intake_predict <= predict;
      intake_real <= real_pixels;
      intake_first <= current.first;
      intake_last <= last;
      intake_bias <= bias_next;
      intake_force <= force_next;
      intake_shift <= current.read_slot;
      intake_read <= current.read_live;
    end
  end

endmodule
