// One slice pipe: decoder, combiner, encoder and output buffer with their
// memories, all on the pipe's own gated clock

module slice_pipe #(
  parameter int FIFO_DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         pipe_clock_enable,

  input  logic         job_start,
  input  logic [7:0]   cfg_w,
  input  logic [7:0]   cfg_h,
  input  logic [11:0]  cfg_rows,
  input  logic [4:0]   cfg_op,

  input  logic         slot_valid,
  input  logic [1:0]   slot_col,
  input  logic         span_valid,
  input  logic [95:0]  span_pixels,
  input  logic [11:0]  span_strb,
  output logic [2:0]   dec_col_ready,
  output logic [2:0]   dec_col_ready_idle,
  output logic         out_room,
  output logic         pipe_done,

  input  logic         fifo_wr,
  input  logic [127:0] fifo_data,
  input  logic [1:0]   fifo_col,
  input  logic         fifo_last,
  output logic [4:0]   fifo_free,
  output logic         err_tag,
  output logic         err_tile_end,

  output logic         ob_valid,
  input  logic         ob_ready,
  output logic [127:0] ob_data,
  output logic [1:0]   ob_col,
  output logic         ob_last
);

  // Pipe clock gate
  logic pipe_clk;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Decoder
  logic         dec_valid;
  logic [1:0]   dec_col;
  logic [71:0]  dec_pixels;
  logic         dec_ls_ren;
  logic [6:0]   dec_ls_raddr;
  logic [127:0] dec_ls_rdata;
  logic         dec_ls_wen;
  logic [6:0]   dec_ls_waddr;
  logic [127:0] dec_ls_wdata;

  slice_decoder #(.FIFO_DEPTH(FIFO_DEPTH)) u_dec (
    .clk                (pipe_clk),
    .rst                (rst),
    .job_start          (job_start),
    .cfg_w              (cfg_w),
    .cfg_h              (cfg_h),
    .cfg_rows           (cfg_rows),
    .slot_valid         (slot_valid),
    .slot_col           (slot_col),
    .dec_col_ready      (dec_col_ready),
    .dec_col_ready_idle (dec_col_ready_idle),
    .fifo_wr            (fifo_wr),
    .fifo_data          (fifo_data),
    .fifo_col           (fifo_col),
    .fifo_last          (fifo_last),
    .fifo_free          (fifo_free),
    .dec_valid          (dec_valid),
    .dec_col            (dec_col),
    .dec_pixels         (dec_pixels),
    .err_tag            (err_tag),
    .err_tile_end       (err_tile_end),
    .ls_ren             (dec_ls_ren),
    .ls_raddr           (dec_ls_raddr),
    .ls_rdata           (dec_ls_rdata),
    .ls_wen             (dec_ls_wen),
    .ls_waddr           (dec_ls_waddr),
    .ls_wdata           (dec_ls_wdata)
  );

  regfile_128x64 u_dec_line_lo (
    .clk   (pipe_clk),
    .ren   (dec_ls_ren),
    .raddr (dec_ls_raddr),
    .rdata (dec_ls_rdata[63:0]),
    .wen   (dec_ls_wen),
    .waddr (dec_ls_waddr),
    .wdata (dec_ls_wdata[63:0])
  );

  regfile_128x64 u_dec_line_hi (
    .clk   (pipe_clk),
    .ren   (dec_ls_ren),
    .raddr (dec_ls_raddr),
    .rdata (dec_ls_rdata[127:64]),
    .wen   (dec_ls_wen),
    .waddr (dec_ls_waddr),
    .wdata (dec_ls_wdata[127:64])
  );

  // Combiner
  logic        enc_valid;
  logic [1:0]  enc_col;
  logic [71:0] enc_pixels;

  combiner u_comb (
    .clk         (pipe_clk),
    .rst         (rst),
    .cfg_op      (cfg_op),
    .span_valid  (span_valid),
    .span_pixels (span_pixels),
    .span_strb   (span_strb),
    .dec_valid   (dec_valid),
    .dec_col     (dec_col),
    .dec_pixels  (dec_pixels),
    .enc_valid   (enc_valid),
    .enc_col     (enc_col),
    .enc_pixels  (enc_pixels)
  );

  // Encoder
  logic         code_valid;
  logic [1:0]   code_col;
  logic [111:0] code_bits;
  logic [6:0]   code_len;
  logic         code_demand;
  logic         code_tile_last;
  logic         enc_ls_ren;
  logic [6:0]   enc_ls_raddr;
  logic [127:0] enc_ls_rdata;
  logic         enc_ls_wen;
  logic [6:0]   enc_ls_waddr;
  logic [127:0] enc_ls_wdata;

  slice_encoder u_enc (
    .clk            (pipe_clk),
    .rst            (rst),
    .job_start      (job_start),
    .cfg_w          (cfg_w),
    .cfg_h          (cfg_h),
    .cfg_rows       (cfg_rows),
    .enc_valid      (enc_valid),
    .enc_col        (enc_col),
    .enc_pixels     (enc_pixels),
    .code_valid     (code_valid),
    .code_col       (code_col),
    .code_bits      (code_bits),
    .code_len       (code_len),
    .code_demand    (code_demand),
    .code_tile_last (code_tile_last),
    .ls_ren         (enc_ls_ren),
    .ls_raddr       (enc_ls_raddr),
    .ls_rdata       (enc_ls_rdata),
    .ls_wen         (enc_ls_wen),
    .ls_waddr       (enc_ls_waddr),
    .ls_wdata       (enc_ls_wdata)
  );

  regfile_128x64 u_enc_line_lo (
    .clk   (pipe_clk),
    .ren   (enc_ls_ren),
    .raddr (enc_ls_raddr),
    .rdata (enc_ls_rdata[63:0]),
    .wen   (enc_ls_wen),
    .waddr (enc_ls_waddr),
    .wdata (enc_ls_wdata[63:0])
  );

  regfile_128x64 u_enc_line_hi (
    .clk   (pipe_clk),
    .ren   (enc_ls_ren),
    .raddr (enc_ls_raddr),
    .rdata (enc_ls_rdata[127:64]),
    .wen   (enc_ls_wen),
    .waddr (enc_ls_waddr),
    .wdata (enc_ls_wdata[127:64])
  );

  // Output buffer
  logic        ob_ren;
  logic [5:0]  ob_raddr;
  logic [63:0] ob_rdata;
  logic        ob_wen;
  logic [5:0]  ob_waddr;
  logic [63:0] ob_wdata;

  out_buffer u_out (
    .clk            (pipe_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .job_start      (job_start),
    .cfg_w          (cfg_w),
    .cfg_h          (cfg_h),
    .cfg_rows       (cfg_rows),
    .slot_valid     (slot_valid),
    .code_valid     (code_valid),
    .code_col       (code_col),
    .code_bits      (code_bits),
    .code_len       (code_len),
    .code_demand    (code_demand),
    .code_tile_last (code_tile_last),
    .ob_ren         (ob_ren),
    .ob_raddr       (ob_raddr),
    .ob_rdata       (ob_rdata),
    .ob_wen         (ob_wen),
    .ob_waddr       (ob_waddr),
    .ob_wdata       (ob_wdata),
    .ob_valid       (ob_valid),
    .ob_ready       (ob_ready),
    .ob_data        (ob_data),
    .ob_col         (ob_col),
    .ob_last        (ob_last),
    .out_room       (out_room),
    .pipe_done      (pipe_done)
  );

  regfile_64x64 u_out_buf (
    .clk   (pipe_clk),
    .ren   (ob_ren),
    .raddr (ob_raddr),
    .rdata (ob_rdata),
    .wen   (ob_wen),
    .waddr (ob_waddr),
    .wdata (ob_wdata)
  );

endmodule
