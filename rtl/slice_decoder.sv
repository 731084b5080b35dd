// Slice decoder: input FIFO, bit aligner, residual decoder, reconstruction and
// YCoCg-R to RGB for the three interleaved columns of one pipe
//
// The three columns run in lock step, so one set of round counters gives the
// position, line-store entries and rate-control bias of every group; it moves
// on with each slot of column 2. A group admitted in cycle A pops its word in
// A + 1, leaves the aligner loop in A + 3, closes the reconstruction loop in
// A + 8 and appears on dec_pixels in A + 11.

module slice_decoder #(
  parameter int FIFO_DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         job_start,
  input  logic [7:0]   cfg_w,
  input  logic [7:0]   cfg_h,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  cfg_rows,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         slot_valid,
  input  logic [1:0]   slot_col,
  output logic [2:0]   dec_col_ready,
  output logic [2:0]   dec_col_ready_idle,

  input  logic         fifo_wr,
  input  logic [127:0] fifo_data,
  input  logic [1:0]   fifo_col,
  input  logic         fifo_last,
  output logic [4:0]   fifo_free,

  output logic         dec_valid,
  output logic [1:0]   dec_col,
  output logic [71:0]  dec_pixels,
  output logic         err_tag,
  output logic         err_tile_end,

  output logic         ls_ren,
  output logic [6:0]   ls_raddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] ls_rdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic         ls_wen,
  output logic [6:0]   ls_waddr,
  output logic [127:0] ls_wdata
);

  localparam int LAST = 11;

  localparam logic [1:0] PREDICT_GREY   = 2'd0;
  localparam logic [1:0] PREDICT_LEFT   = 2'd1;
  localparam logic [1:0] PREDICT_ABOVE  = 2'd2;
  localparam logic [1:0] PREDICT_MEDIAN = 2'd3;

  // Tile size
  logic [14:0] tile_pixels;
  logic [10:0] tile_words;
  logic [12:0] row_words;
  logic [1:0]  setup;

  always_ff @(posedge clk) begin
    tile_pixels <= 15'(cfg_w * cfg_h);
    tile_words  <= tile_pixels[14:4];
    row_words   <= 13'(tile_words) + 13'({tile_words, 1'b0});
  end

  always_ff @(posedge clk) begin
    if (rst)                 setup <= 2'd3;
    else if (job_start)      setup <= 2'd3;
    else if (setup != 2'd0)  setup <= setup - 2'd1;
  end

  // Round counters
  logic              round_first;
  logic              round_last;
  logic [14:0]       round_pixels;
  logic [1:0]        round_real;
  logic              round_forced;
  logic [7:0]        round_bias;
  logic [6:0]        round_x;
  logic              round_first_line;
  logic signed [7:0] round_above;
  logic [1:0]        round_phase;
  logic [5:0]        round_write_entry;
  logic [5:0]        round_read_entry;
  logic              round_read;
  logic              round_write;
  logic              round_end;

  assign round_read  = !round_above[7] && round_above[1:0] != 2'd3;
  assign round_write = round_phase != 2'd0;
  assign round_end   = slot_valid && slot_col == 2'd2;

  // Bias of the falling limit over the last groups of a tile column
  function automatic logic [7:0] end_bias(input logic [5:0] pixels_left);
    logic [7:0] bias;
    bias = 8'd0;
    for (int r = 3; r <= 17; r++) begin
      if (pixels_left > 6'(3 * r - 3) && pixels_left <= 6'(3 * r)) bias = 8'(211 - 12 * r);
    end
    return bias;
  endfunction

  logic [14:0] pixels_now;
  logic [14:0] pixels_next;
  logic [7:0]  x_step;

  assign pixels_now  = round_first ? tile_pixels : round_pixels;
  assign pixels_next = pixels_now - 15'd3;
  assign x_step      = 8'(round_x) + 8'd3;

  always_ff @(posedge clk) begin
    if (rst || job_start || setup != 2'd0 || (round_end && round_last)) begin
      round_first       <= 1'b1;
      round_last        <= 1'b0;
      round_real        <= 2'd3;
      round_forced      <= 1'b0;
      round_bias        <= 8'd0;
      round_x           <= 7'd0;
      round_first_line  <= 1'b1;
      round_above       <= 8'(9'sd3 - $signed({1'b0, cfg_w}));
      round_phase       <= 2'd0;
      round_write_entry <= 6'd0;
      round_read_entry  <= 6'd0;
    end else if (round_end) begin
      round_first  <= 1'b0;
      round_pixels <= pixels_next;
      round_last   <= pixels_next <= 15'd3;
      round_real   <= (pixels_next <= 15'd3) ? pixels_next[1:0] : 2'd3;
      round_forced <= pixels_next <= 15'd6;
      round_bias   <= (pixels_next <= 15'd51) ? end_bias(pixels_next[5:0]) : 8'd0;
      if (x_step >= cfg_w) begin
        round_x          <= 7'(x_step - cfg_w);
        round_first_line <= 1'b0;
      end else begin
        round_x <= x_step[6:0];
      end
      if (round_above[7]) round_above <= round_above + 8'sd3;
      else                round_above <= {6'd0, round_above[1:0] + 2'd3};
      round_phase <= round_phase + 2'd3;
      if (round_write) round_write_entry <= (round_write_entry == 6'd41) ? 6'd0 : round_write_entry + 6'd1;
      if (round_read) round_read_entry <= (round_read_entry == 6'd41) ? 6'd0 : round_read_entry + 6'd1;
    end
  end

  // Prediction of each pixel of the round
  logic [5:0] select_now;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [7:0] x;
      x = 8'(round_x) + 8'(j);
      if (round_first)                       select_now[2 * j +: 2] = PREDICT_GREY;
      else if (round_first_line && x < cfg_w) select_now[2 * j +: 2] = PREDICT_LEFT;
      else if (x == cfg_w || x == 8'd0)      select_now[2 * j +: 2] = PREDICT_ABOVE;
      else                                   select_now[2 * j +: 2] = PREDICT_MEDIAN;
    end
  end

  // Stage valid, column and one-hot column
  logic       valid_at [1:LAST];
  logic [1:0] col_at   [1:LAST];
  logic [2:0] hot_at   [1:LAST];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= LAST; k++) begin
        valid_at[k] <= 1'b0;
        hot_at[k]   <= 3'd0;
      end
    end else begin
      valid_at[1] <= slot_valid;
      hot_at[1]   <= slot_valid ? 3'(1 << slot_col) : 3'd0;
      for (int k = 2; k <= LAST; k++) begin
        valid_at[k] <= valid_at[k - 1];
        hot_at[k]   <= hot_at[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid) col_at[1] <= slot_col;
    for (int k = 2; k <= LAST; k++) begin
      if (valid_at[k - 1]) col_at[k] <= col_at[k - 1];
    end
  end

  // Group fields by stage
  logic              first_s1;
  logic [1:0]        real_s1;
  logic              forced_s1;
  logic [7:0]        bias_s1;
  logic              read_at   [1:3];
  logic [1:0]        offset_at [1:4];
  logic [5:0]        select_at [1:6];
  logic              write_at  [1:9];
  logic [1:0]        phase_at  [1:9];
  logic [5:0]        entry_at  [1:9];

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      first_s1     <= round_first;
      real_s1      <= round_real;
      forced_s1    <= round_forced;
      bias_s1      <= round_bias;
      read_at[1]   <= round_read;
      offset_at[1] <= round_above[1:0];
      select_at[1] <= select_now;
      write_at[1]  <= round_write;
      phase_at[1]  <= round_phase;
      entry_at[1]  <= round_write_entry;
    end
    for (int k = 2; k <= 9; k++) begin
      if (valid_at[k - 1]) begin
        if (k <= 3) read_at[k] <= read_at[k - 1];
        if (k <= 4) offset_at[k] <= offset_at[k - 1];
        if (k <= 6) select_at[k] <= select_at[k - 1];
        write_at[k] <= write_at[k - 1];
        phase_at[k] <= phase_at[k - 1];
        entry_at[k] <= entry_at[k - 1];
      end
    end
  end

  // Line-store read
  logic [6:0] read_base;

  always_comb begin
    case (slot_col)
      2'd0:    read_base = 7'd0;
      2'd1:    read_base = 7'd42;
      default: read_base = 7'd84;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) ls_ren <= 1'b0;
    else     ls_ren <= slot_valid && round_read;
  end

  always_ff @(posedge clk) begin
    if (slot_valid && round_read) ls_raddr <= read_base + 7'(round_read_entry);
  end

  // Input FIFO
  logic         pop;
  logic [127:0] head_data;
  logic [1:0]   head_col;
  logic         head_last;
  logic [4:0]   count_next;

  in_fifo #(.DEPTH(FIFO_DEPTH)) u_fifo (
    .clk         (clk),
    .rst         (rst),
    .write       (fifo_wr),
    .write_data  (fifo_data),
    .write_col   (fifo_col),
    .write_last  (fifo_last),
    .pop         (pop),
    .head_data   (head_data),
    .head_col    (head_col),
    .head_last   (head_last),
    .count_next  (count_next),
    .free        (fifo_free)
  );

  // Word checks
  logic [12:0] row_left;
  logic [12:0] row_left_now;

  assign row_left_now = (row_left == 13'd0) ? row_words : row_left;

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      row_left     <= 13'd0;
      err_tag      <= 1'b0;
      err_tile_end <= 1'b0;
    end else begin
      err_tag      <= pop && head_col != col_at[1];
      err_tile_end <= pop && head_last != (row_left_now == 13'd1);
      if (pop) row_left <= row_left_now - 13'd1;
    end
  end

  // Aligner and prefix parse
  logic [10:0]  words_left_next [3];
  logic [143:0] fields_s3;
  logic [6:0]   start_co_residuals_s3;
  logic [6:0]   start_cg_s3;
  logic [3:0]   length_y_s3;
  logic [3:0]   size_y_s3;
  logic [3:0]   size_co_s3;
  logic [3:0]   length_cg_s3;
  logic [3:0]   size_cg_s3;
  logic [2:0]   qp_s3;

  bit_aligner u_aligner (
    .clk             (clk),
    .rst             (rst),
    .words_per_tile  (tile_words),
    .valid_s1        (valid_at[1]),
    .col_s1          (col_at[1]),
    .hot_s1          (hot_at[1]),
    .first_s1        (first_s1),
    .drain_s1        ({real_s1, 3'd0}),
    .forced_s1       (forced_s1),
    .bias_s1         (bias_s1),
    .valid_s2        (valid_at[2]),
    .col_s2          (col_at[2]),
    .hot_s3          (hot_at[3]),
    .head_data       (head_data),
    .pop             (pop),
    .words_left_next (words_left_next),
    .fields_s3       (fields_s3),
    .start_co_residuals_s3 (start_co_residuals_s3),
    .start_cg_s3     (start_cg_s3),
    .length_y_s3     (length_y_s3),
    .size_y_s3       (size_y_s3),
    .size_co_s3      (size_co_s3),
    .length_cg_s3    (length_cg_s3),
    .size_cg_s3      (size_cg_s3),
    .qp_s3           (qp_s3)
  );

  // Residuals and steps
  logic [8:0] step_y_s7  [3];
  logic [9:0] step_co_s7 [3];
  logic [9:0] step_cg_s7 [3];

  residual_decoder u_residual (
    .clk          (clk),
    .valid_s3     (valid_at[3]),
    .window_s3    (fields_s3),
    .start_co_residuals_s3 (start_co_residuals_s3),
    .start_cg_s3  (start_cg_s3),
    .length_y_s3  (length_y_s3),
    .size_y_s3    (size_y_s3),
    .size_co_s3   (size_co_s3),
    .length_cg_s3 (length_cg_s3),
    .size_cg_s3   (size_cg_s3),
    .qp_s3        (qp_s3),
    .valid_s4     (valid_at[4]),
    .valid_s5     (valid_at[5]),
    .valid_s6     (valid_at[6]),
    .step_y_s7    (step_y_s7),
    .step_co_s7   (step_co_s7),
    .step_cg_s7   (step_cg_s7)
  );

  // Line above and line-store write
  logic [103:0] above_s6;
  logic [80:0]  difference_s6;
  logic [8:0]   above_over_s6;
  logic [77:0]  recon_s9;

  line_window u_line (
    .clk           (clk),
    .rst           (rst),
    .hot_s3        (hot_at[3]),
    .read_s3       (read_at[3]),
    .read_data     (ls_rdata[103:0]),
    .valid_s4      (valid_at[4]),
    .col_s4        (col_at[4]),
    .offset_s4     (offset_at[4]),
    .valid_s5      (valid_at[5]),
    .above_s6      (above_s6),
    .difference_s6 (difference_s6),
    .above_over_s6 (above_over_s6),
    .valid_s9      (valid_at[9]),
    .col_s9        (col_at[9]),
    .hot_s9        (hot_at[9]),
    .write_s9      (write_at[9]),
    .phase_s9      (phase_at[9]),
    .entry_s9      (entry_at[9]),
    .recon_s9      (recon_s9),
    .ls_wen        (ls_wen),
    .ls_waddr      (ls_waddr),
    .ls_wdata      (ls_wdata)
  );

  // Reconstruction
  dec_recon u_recon (
    .clk           (clk),
    .valid_s6      (valid_at[6]),
    .col_s6        (col_at[6]),
    .select_s6     (select_at[6]),
    .above_s6      (above_s6),
    .difference_s6 (difference_s6),
    .above_over_s6 (above_over_s6),
    .valid_s7      (valid_at[7]),
    .step_y_s7     (step_y_s7),
    .step_co_s7    (step_co_s7),
    .step_cg_s7    (step_cg_s7),
    .valid_s8      (valid_at[8]),
    .hot_s8        (hot_at[8]),
    .recon_s9      (recon_s9)
  );

  // Colour conversion
  ycocg_to_rgb u_colour (
    .clk        (clk),
    .valid_s9   (valid_at[9]),
    .recon_s9   (recon_s9),
    .valid_s10  (valid_at[10]),
    .pixels_s11 (dec_pixels)
  );

  assign dec_valid = valid_at[LAST];
  assign dec_col   = col_at[LAST];

  // Admission readiness
  // The readiness registered now is read by the slot sequencer in the next
  // cycle, for a slot in the cycle after it. Between this cycle's slot and
  // that one, the sequencer may admit another slot or not, and only it knows
  // which: a slot there needs every active pipe ready, not this one alone. So
  // both outcomes are kept, and the sequencer picks one by its own
  // span_tready. dec_col_ready holds when that slot is admitted,
  // dec_col_ready_idle when it is not. Every slot before the one admitted by
  // this readiness pops before it, so the FIFO must hold a word more than
  // those slots. A column that has taken all its tile's words needs none.
  logic [2:0] next_first;
  logic [2:0] next_first_next;
  logic       fifo_enough;
  logic       fifo_enough_idle;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      next_first_next[c] = next_first[c];
      if (slot_valid && slot_col == 2'(c)) next_first_next[c] = round_last;
    end
  end

  assign fifo_enough      = 6'(count_next) > 6'(slot_valid) + 6'd1;
  assign fifo_enough_idle = 6'(count_next) > 6'(slot_valid);

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      next_first         <= 3'b111;
      dec_col_ready      <= 3'd0;
      dec_col_ready_idle <= 3'd0;
    end else begin
      next_first <= next_first_next;
      for (int c = 0; c < 3; c++) begin
        dec_col_ready[c]      <= setup == 2'd0
                                 && (fifo_enough || (words_left_next[c] == 11'd0 && !next_first_next[c]));
        dec_col_ready_idle[c] <= setup == 2'd0
                                 && (fifo_enough_idle || (words_left_next[c] == 11'd0 && !next_first_next[c]));
      end
    end
  end

endmodule
