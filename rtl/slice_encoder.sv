// Slice pipe encoder: RGB groups in, group codes with their stream lengths and
// demand tokens out. A group is located in its tile column at intake,
// converted to YCoCg-R, coded by the three-stage column loops and then
// assembled, seven cycles from enc_valid to code_valid.
module slice_encoder (
  input  logic         clk,
  input  logic         rst,
  input  logic         job_start,
  input  logic [7:0]   cfg_w,
  input  logic [7:0]   cfg_h,
  input  logic [11:0]  cfg_rows,
  input  logic         enc_valid,
  input  logic [1:0]   enc_col,
  input  logic [71:0]  enc_pixels,
  output logic         code_valid,
  output logic [1:0]   code_col,
  output logic [111:0] code_bits,
  output logic [6:0]   code_len,
  output logic         code_demand,
  output logic         code_tile_last,
  output logic         ls_ren,
  output logic [6:0]   ls_raddr,
  input  logic [127:0] ls_rdata,
  output logic         ls_wen,
  output logic [6:0]   ls_waddr,
  output logic [127:0] ls_wdata
);

  // Tile rows need no count here, because every tile restarts on its own.
  logic unused_rows;
  assign unused_rows = ^cfg_rows;

  // Intake
  logic [10:0] tile_words;
  logic [2:0]  intake_slot;
  logic [71:0] intake_pixels;
  logic [5:0]  intake_predict;
  logic [1:0]  intake_real;
  logic        intake_first;
  logic        intake_last;
  logic [7:0]  intake_bias;
  logic        intake_force;
  logic [1:0]  intake_shift;
  logic        intake_read;

  enc_geometry u_geometry (
    .clk            (clk),
    .rst            (rst),
    .job_start      (job_start),
    .cfg_w          (cfg_w),
    .cfg_h          (cfg_h),
    .enc_valid      (enc_valid),
    .enc_col        (enc_col),
    .enc_pixels     (enc_pixels),
    .ls_ren         (ls_ren),
    .ls_raddr       (ls_raddr),
    .tile_words     (tile_words),
    .intake_slot    (intake_slot),
    .intake_pixels  (intake_pixels),
    .intake_predict (intake_predict),
    .intake_real    (intake_real),
    .intake_first   (intake_first),
    .intake_last    (intake_last),
    .intake_bias    (intake_bias),
    .intake_force   (intake_force),
    .intake_shift   (intake_shift),
    .intake_read    (intake_read)
  );

  // Colour transform
  logic [77:0] converted;

  for (genvar k = 0; k < 3; k++) begin : g_convert
    rgb_to_ycocg u_convert (
      .rgb (intake_pixels[24*k +: 24]),
      .y   (converted[26*k +: 8]),
      .co  (converted[26*k+8 +: 9]),
      .cg  (converted[26*k+17 +: 9])
    );
  end

  logic [2:0]  convert_slot;
  logic [77:0] convert_pixels;
  logic [5:0]  convert_predict;
  logic [1:0]  convert_real;
  logic        convert_first;
  logic        convert_last;
  logic [7:0]  convert_bias;
  logic        convert_force;
  logic [1:0]  convert_shift;
  logic        convert_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      convert_slot <= 3'b000;
    end else begin
      convert_slot <= intake_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (|intake_slot) begin
      convert_pixels <= converted;
      convert_predict <= intake_predict;
      convert_real <= intake_real;
      convert_first <= intake_first;
      convert_last <= intake_last;
      convert_bias <= intake_bias;
      convert_force <= intake_force;
      convert_shift <= intake_shift;
      convert_read <= intake_read;
    end
  end

  // Line above and write-back
  logic [77:0] window_b;
  logic [25:0] window_c;
  logic [2:0]  recon_slot;
  logic [77:0] recon_pixels;
  logic [1:0]  recon_real;
  logic        recon_first;

  enc_line_store u_line_store (
    .clk           (clk),
    .rst           (rst),
    .convert_slot  (convert_slot),
    .convert_shift (convert_shift),
    .convert_read  (convert_read),
    .ls_rdata      (ls_rdata),
    .window_b      (window_b),
    .window_c      (window_c),
    .recon_slot    (recon_slot),
    .recon_pixels  (recon_pixels),
    .recon_real    (recon_real),
    .recon_first   (recon_first),
    .ls_wen        (ls_wen),
    .ls_waddr      (ls_waddr),
    .ls_wdata      (ls_wdata)
  );

  // Column loops
  logic [26:0] recon_residual_y;
  logic [29:0] recon_residual_co;
  logic [29:0] recon_residual_cg;
  logic [11:0] recon_size;
  logic [23:0] recon_prefix;
  logic [11:0] recon_prefix_length;
  logic [2:0]  rate_slot;
  logic [6:0]  rate_coded;
  logic        rate_first;
  logic        rate_last;

  enc_loop u_loop (
    .clk                 (clk),
    .rst                 (rst),
    .job_start           (job_start),
    .convert_slot        (convert_slot),
    .convert_pixels      (convert_pixels),
    .convert_predict     (convert_predict),
    .convert_real        (convert_real),
    .convert_first       (convert_first),
    .convert_last        (convert_last),
    .convert_bias        (convert_bias),
    .convert_force       (convert_force),
    .window_b            (window_b),
    .window_c            (window_c),
    .recon_slot          (recon_slot),
    .recon_pixels        (recon_pixels),
    .recon_residual_y    (recon_residual_y),
    .recon_residual_co   (recon_residual_co),
    .recon_residual_cg   (recon_residual_cg),
    .recon_size          (recon_size),
    .recon_prefix        (recon_prefix),
    .recon_prefix_length (recon_prefix_length),
    .recon_real          (recon_real),
    .recon_first         (recon_first),
    .rate_slot           (rate_slot),
    .rate_coded          (rate_coded),
    .rate_first          (rate_first),
    .rate_last           (rate_last)
  );

  // Code assembly
  residual_encoder u_residual (
    .clk                 (clk),
    .rst                 (rst),
    .recon_slot          (recon_slot),
    .recon_residual_y    (recon_residual_y),
    .recon_residual_co   (recon_residual_co),
    .recon_residual_cg   (recon_residual_cg),
    .recon_size          (recon_size),
    .recon_prefix        (recon_prefix),
    .recon_prefix_length (recon_prefix_length),
    .code_bits           (code_bits)
  );

  // Demand model and outputs
  enc_demand u_demand (
    .clk            (clk),
    .rst            (rst),
    .job_start      (job_start),
    .tile_words     (tile_words),
    .rate_slot      (rate_slot),
    .rate_coded     (rate_coded),
    .rate_first     (rate_first),
    .rate_last      (rate_last),
    .code_valid     (code_valid),
    .code_col       (code_col),
    .code_len       (code_len),
    .code_demand    (code_demand),
    .code_tile_last (code_tile_last)
  );

endmodule
