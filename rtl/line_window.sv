// Decoder line store: the line-above window of each column and the write of
// reconstructed pixels in four-pixel entries
//
// Each column keeps the last two entries read from its region, eight pixels,
// and a group takes the four from its offset on (c of pixel 0, then b of
// pixels 0 to 2). A group's three reconstructed pixels join the column's
// partial entry, and a full entry is written to the column's region.

module line_window (
  input  logic         clk,
  input  logic         rst,

  input  logic [2:0]   hot_s3,
  input  logic         read_s3,
  input  logic [103:0] read_data,

  input  logic         valid_s4,
  input  logic [1:0]   col_s4,
  input  logic [1:0]   offset_s4,

  input  logic         valid_s5,

  output logic [103:0] above_s6,
  output logic [80:0]  difference_s6,
  output logic [8:0]   above_over_s6,

  input  logic         valid_s9,
  input  logic [1:0]   col_s9,
  input  logic [2:0]   hot_s9,
  input  logic         write_s9,
  input  logic [1:0]   phase_s9,
  input  logic [5:0]   entry_s9,
  input  logic [77:0]  recon_s9,

  output logic         ls_wen,
  output logic [6:0]   ls_waddr,
  output logic [127:0] ls_wdata
);

  // Entries read for each column, older entry in the low half
  logic [207:0] recent [3];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (hot_s3[c] && read_s3) recent[c] <= {read_data, recent[c][207:104]};
    end
  end

  // Window of four pixels
  logic [207:0] recent_now;
  logic [103:0] above_s5;

  assign recent_now = recent[col_s4];

  column_in_range_s4: assert property (@(posedge clk) disable iff (rst)
      !(valid_s4 && col_s4 == 2'd3));

  always_ff @(posedge clk) begin
    if (valid_s4) above_s5 <= recent_now[26 * offset_s4 +: 104];
  end

  // Differences b - c and compares b > c
  always_ff @(posedge clk) begin
    if (valid_s5) begin
      above_s6 <= above_s5;
      for (int j = 0; j < 3; j++) begin
        for (int k = 0; k < 3; k++) begin
          logic signed [8:0] b;
          logic signed [8:0] c;
          if (k == 0) begin
            b = {1'b0, above_s5[26 * (j + 1) +: 8]};
            c = {1'b0, above_s5[26 * j +: 8]};
          end else begin
            b = above_s5[26 * (j + 1) + 9 * k - 1 +: 9];
            c = above_s5[26 * j + 9 * k - 1 +: 9];
          end
          difference_s6[27 * j + 9 * k +: 9] <= b - c;
          above_over_s6[3 * j + k]            <= b > c;
        end
      end
    end
  end

  // Partial entry of each column
  logic [77:0]  partial [3];
  logic [77:0]  partial_now;
  logic [103:0] entry_data;
  logic [77:0]  partial_next;

  assign partial_now = partial[col_s9];

  column_in_range_s9: assert property (@(posedge clk) disable iff (rst)
      !(valid_s9 && col_s9 == 2'd3));

  always_comb begin
    case (phase_s9)
      2'd2: begin
        entry_data   = {recon_s9[51:0], partial_now[51:0]};
        partial_next = {52'd0, recon_s9[77:52]};
      end
      2'd3: begin
        entry_data   = {recon_s9[25:0], partial_now};
        partial_next = {26'd0, recon_s9[77:26]};
      end
      default: begin
        entry_data   = {recon_s9, partial_now[25:0]};
        partial_next = recon_s9;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (hot_s9[c]) partial[c] <= partial_next;
    end
  end

  // Entry write
  logic [6:0] region_base;

  always_comb begin
    case (col_s9)
      2'd0:    region_base = 7'd0;
      2'd1:    region_base = 7'd42;
      default: region_base = 7'd84;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) ls_wen <= 1'b0;
    else     ls_wen <= valid_s9 && write_s9;
  end

  always_ff @(posedge clk) begin
    if (valid_s9 && write_s9) begin
      ls_waddr        <= region_base + 7'(entry_s9);
      ls_wdata[103:0] <= entry_data;
    end
  end

  assign ls_wdata[127:104] = '0;

endmodule
