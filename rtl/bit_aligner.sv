// Bit aligner and prefix parser of the decoder, with the rate-control mirror
//
// Each column keeps a window of up to 239 stream bits, oldest at bit 0. A
// group passes three stages: the first inserts the popped FIFO word at the
// held-bit position and parses the Y prefix, the second parses the Co prefix
// and picks out the Cg prefix, and the third finds the stream length C with
// padding, moves the window on by C and updates the fullness. The window,
// sizes and fullness of a column are written only in its third stage, so the
// column's next group sees them three slots later.

module bit_aligner (
  input  logic         clk,
  input  logic         rst,

  input  logic [10:0]  words_per_tile,

  input  logic         valid_s1,
  input  logic [1:0]   col_s1,
  input  logic [2:0]   hot_s1,
  input  logic         first_s1,
  input  logic [4:0]   drain_s1,
  input  logic         forced_s1,
  input  logic [7:0]   bias_s1,

  input  logic         valid_s2,
  input  logic [1:0]   col_s2,
  input  logic [2:0]   hot_s3,

  input  logic [127:0] head_data,
  output logic         pop,
  output logic [10:0]  words_left_next [3],

  output logic [143:0] fields_s3,
  output logic [6:0]   start_co_residuals_s3,
  output logic [6:0]   start_cg_s3,
  output logic [3:0]   length_y_s3,
  output logic [3:0]   size_y_s3,
  output logic [3:0]   size_co_s3,
  output logic [3:0]   length_cg_s3,
  output logic [3:0]   size_cg_s3,
  output logic [2:0]   qp_s3
);

  localparam int WINDOW = 239;

  // Column state
  logic [WINDOW-1:0] window     [3];
  logic [7:0]        held       [3];
  logic [10:0]       words_left [3];
  logic [7:0]        fullness   [3];
  logic [3:0]        size_y     [3];
  logic [3:0]        size_co    [3];
  logic [3:0]        size_cg    [3];
  logic [5:0]        size_y_x3  [3];
  logic [5:0]        size_co_x3 [3];
  logic [5:0]        size_cg_x3 [3];

  // Stage 1: insert the word, parse Y
  logic [WINDOW-1:0] window_start;
  logic [7:0]        held_start;
  logic [10:0]       words_start;
  logic [3:0]        previous_y;
  logic [3:0]        previous_co;
  logic [3:0]        previous_cg;
  logic [5:0]        previous_y_x3;
  logic [5:0]        previous_co_x3;
  logic [5:0]        previous_cg_x3;
  logic [WINDOW-1:0] inserted;
  logic [7:0]        low_inserted;
  logic [7:0]        code_y;
  logic [3:0]        size_y_new;
  logic [3:0]        length_y_new;
  logic [5:0]        start_co;

  always_comb begin
    window_start   = window[col_s1];
    held_start     = held[col_s1];
    words_start    = words_left[col_s1];
    previous_y     = size_y[col_s1];
    previous_co    = size_co[col_s1];
    previous_cg    = size_cg[col_s1];
    previous_y_x3  = size_y_x3[col_s1];
    previous_co_x3 = size_co_x3[col_s1];
    previous_cg_x3 = size_cg_x3[col_s1];
    if (first_s1) begin
      window_start   = '0;
      held_start     = '0;
      words_start    = words_per_tile;
      previous_y     = '0;
      previous_co    = '0;
      previous_cg    = '0;
      previous_y_x3  = '0;
      previous_co_x3 = '0;
      previous_cg_x3 = '0;
    end
  end

  assign pop = valid_s1 && held_start < 8'd112 && words_start != '0;

  // Column 3 has no state, so a valid stage carries column 0, 1 or 2
  column_in_range_s1: assert property (@(posedge clk) disable iff (rst)
      !(valid_s1 && col_s1 == 2'd3));

  assign inserted     = {{(WINDOW - 128){1'b0}}, head_data} << held_start[6:0];
  assign low_inserted = (held_start < 8'd8) ? head_data[7:0] << held_start[2:0] : 8'd0;
  assign code_y       = window_start[7:0] | (pop ? low_inserted : 8'd0);

  // verilator lint_off PINCONNECTEMPTY
  size_prefix u_prefix_y (
    .code        (code_y),
    .previous    (previous_y),
    .previous_x3 (previous_y_x3),
    .kind        (),
    .size        (size_y_new),
    .length      (length_y_new),
    .span        (start_co)
  );
  // verilator lint_on PINCONNECTEMPTY

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      words_left_next[c] = words_left[c];
      if (hot_s1[c]) words_left_next[c] = words_start - 11'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 3; c++) words_left[c] <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (hot_s1[c]) words_left[c] <= words_left_next[c];
      end
    end
  end

  logic [WINDOW-1:0] window_s2;
  logic [7:0]        held_s2;
  logic [5:0]        start_co_s2;
  logic [6:0]        start_cg_guess_s2;
  logic [3:0]        size_y_s2;
  logic [3:0]        length_y_s2;
  logic [3:0]        previous_co_s2;
  logic [5:0]        previous_co_x3_s2;
  logic [3:0]        previous_cg_s2;
  logic [5:0]        previous_cg_x3_s2;
  logic              first_s2;
  logic [4:0]        drain_s2;
  logic              forced_s2;
  logic [7:0]        bias_s2;

  always_ff @(posedge clk) begin
    if (valid_s1) begin
      window_s2         <= window_start | (pop ? inserted : '0);
      held_s2           <= held_start + (pop ? 8'd128 : 8'd0);
      start_co_s2       <= start_co;
      start_cg_guess_s2 <= 7'(start_co) + 7'(previous_co_x3);
      size_y_s2         <= size_y_new;
      length_y_s2       <= length_y_new;
      previous_co_s2    <= previous_co;
      previous_co_x3_s2 <= previous_co_x3;
      previous_cg_s2    <= previous_cg;
      previous_cg_x3_s2 <= previous_cg_x3;
      first_s2          <= first_s1;
      drain_s2          <= drain_s1;
      forced_s2         <= forced_s1;
      bias_s2           <= bias_s1;
    end
  end

  // Stage 2: parse Co, pick out the Cg prefix
  logic [60:0]       window_co;
  logic [12:0]       window_guess;
  logic [4:0]        kind_co;
  logic [3:0]        size_co_new;
  logic [3:0]        length_co_new;
  logic [5:0]        span_co;
  logic [7:0]        escape_code;
  logic [7:0]        code_cg;

  assign window_co    = 61'(window_s2 >> start_co_s2);
  assign window_guess = 13'(window_s2 >> start_cg_guess_s2);

  size_prefix u_prefix_co (
    .code        (window_co[7:0]),
    .previous    (previous_co_s2),
    .previous_x3 (previous_co_x3_s2),
    .kind        (kind_co),
    .size        (size_co_new),
    .length      (length_co_new),
    .span        (span_co)
  );

  // Cg prefix behind an explicit Co size
  always_comb begin
    escape_code = window_co[15:8];
    for (int n = 1; n < 16; n++) begin
      if (window_co[7:4] == 4'(n)) escape_code = window_co[8 + 3 * n +: 8];
    end
  end

  assign code_cg = ({8{kind_co[0]}} & window_guess[8:1])
                 | ({8{kind_co[1]}} & window_guess[12:5])
                 | ({8{kind_co[2]}} & window_guess[7:0])
                 | ({8{kind_co[3]}} & window_co[11:4])
                 | ({8{kind_co[4]}} & escape_code);

  // Rate-control mirror
  logic [7:0]        fullness_start;
  logic [8:0]        fullness_effective;
  logic [2:0]        qp;
  logic signed [9:0] drain_left;
  logic signed [9:0] pad_start;

  assign fullness_start     = first_s2 ? 8'd0 : fullness[col_s2];
  assign fullness_effective = 9'(fullness_start) + 9'(bias_s2);
  assign drain_left         = 10'(drain_s2) - 10'(fullness_start);
  assign pad_start          = drain_left - 10'(start_co_s2);

  column_in_range_s2: assert property (@(posedge clk) disable iff (rst)
      !(valid_s2 && col_s2 == 2'd3));

  always_comb begin
    if (forced_s2)                        qp = 3'd7;
    else if (fullness_effective <= 9'd105) qp = 3'd0;
    else if (fullness_effective <= 9'd114) qp = 3'd1;
    else if (fullness_effective <= 9'd123) qp = 3'd2;
    else if (fullness_effective <= 9'd132) qp = 3'd3;
    else if (fullness_effective <= 9'd141) qp = 3'd4;
    else if (fullness_effective <= 9'd150) qp = 3'd5;
    else if (fullness_effective <= 9'd159) qp = 3'd6;
    else                                   qp = 3'd7;
  end

  logic [WINDOW-1:0] window_s3;
  logic [7:0]        code_cg_s3;
  logic [3:0]        previous_cg_s3;
  logic [5:0]        previous_cg_x3_s3;
  logic signed [9:0] pad_rest_s3;
  logic [4:0]        drain_left_s3;
  logic signed [9:0] held_rest_s3;
  logic [7:0]        held_pad_s3;

  always_ff @(posedge clk) begin
    if (valid_s2) begin
      window_s3             <= window_s2;
      code_cg_s3            <= code_cg;
      previous_cg_s3        <= previous_cg_s2;
      previous_cg_x3_s3     <= previous_cg_x3_s2;
      pad_rest_s3           <= pad_start - 10'(span_co);
      drain_left_s3         <= drain_left[4:0];
      start_cg_s3           <= 7'(start_co_s2) + 7'(span_co);
      held_rest_s3          <= 10'(held_s2) - 10'(start_co_s2) - 10'(span_co);
      held_pad_s3           <= 8'(10'(held_s2) - drain_left);
      start_co_residuals_s3 <= 7'(start_co_s2) + 7'(length_co_new);
      length_y_s3           <= length_y_s2;
      size_y_s3             <= size_y_s2;
      size_co_s3            <= size_co_new;
      qp_s3                 <= qp;
    end
  end

  assign fields_s3 = window_s3[143:0];

  // Stage 3: length with padding, window advance
  logic [5:0]        span_cg;
  logic              padded;
  logic [6:0]        stream_bits;
  logic signed [9:0] held_code;
  logic [7:0]        held_next;
  logic [7:0]        fullness_code;

  // verilator lint_off PINCONNECTEMPTY
  size_prefix u_prefix_cg (
    .code        (code_cg_s3),
    .previous    (previous_cg_s3),
    .previous_x3 (previous_cg_x3_s3),
    .kind        (),
    .size        (size_cg_s3),
    .length      (length_cg_s3),
    .span        (span_cg)
  );
  // verilator lint_on PINCONNECTEMPTY

  assign padded        = $signed(10'(span_cg)) < pad_rest_s3;
  assign stream_bits   = padded ? {2'd0, drain_left_s3} : start_cg_s3 + 7'(span_cg);
  assign held_code     = held_rest_s3 - 10'(span_cg);
  assign fullness_code = 8'(10'(span_cg) - pad_rest_s3);

  // A corrupt stream can take more bits than are held. The count then stops
  // at 0 instead of wrapping, and the column is clean again at its next tile.
  always_comb begin
    if (padded)              held_next = held_pad_s3;
    else if (held_code < 0)  held_next = 8'd0;
    else                     held_next = held_code[7:0];
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (hot_s3[c]) begin
        window[c]     <= window_s3 >> stream_bits;
        fullness[c]   <= padded ? 8'd0 : fullness_code;
        size_y[c]     <= size_y_s3;
        size_co[c]    <= size_co_s3;
        size_cg[c]    <= size_cg_s3;
        size_y_x3[c]  <= {1'b0, size_y_s3, 1'b0} + {2'b0, size_y_s3};
        size_co_x3[c] <= {1'b0, size_co_s3, 1'b0} + {2'b0, size_co_s3};
        size_cg_x3[c] <= {1'b0, size_cg_s3, 1'b0} + {2'b0, size_cg_s3};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 3; c++) held[c] <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (hot_s3[c]) held[c] <= held_next;
      end
    end
  end

endmodule
