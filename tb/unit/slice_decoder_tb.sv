// Unit testbench of slice_decoder against the reference model's decoded pixels
`timescale 1ns / 1ps

module slice_decoder_tb;

  localparam int MAX_SLOTS = 16384;
  localparam int MAX_WORDS = 4096;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         job_start = 1'b0;
  logic [7:0]   cfg_w = 8'd0;
  logic [7:0]   cfg_h = 8'd0;
  logic [11:0]  cfg_rows = 12'd0;
  logic         slot_valid = 1'b0;
  logic [1:0]   slot_col = 2'd0;
  logic [2:0]   dec_col_ready;
  logic [2:0]   dec_col_ready_idle;
  logic         fifo_wr = 1'b0;
  logic [127:0] fifo_data = '0;
  logic [1:0]   fifo_col = 2'd0;
  logic         fifo_last = 1'b0;
  logic [4:0]   fifo_free;
  logic         dec_valid;
  logic [1:0]   dec_col;
  logic [71:0]  dec_pixels;
  logic         err_tag;
  logic         err_tile_end;
  logic         ls_ren;
  logic [6:0]   ls_raddr;
  logic [127:0] ls_rdata;
  logic         ls_wen;
  logic [6:0]   ls_waddr;
  logic [127:0] ls_wdata;

  always #0.5 clk = ~clk;

  slice_decoder dut (
    .clk                (clk),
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
    .ls_ren             (ls_ren),
    .ls_raddr           (ls_raddr),
    .ls_rdata           (ls_rdata),
    .ls_wen             (ls_wen),
    .ls_waddr           (ls_waddr),
    .ls_wdata           (ls_wdata)
  );

  regfile_128x64 u_line_lo (
    .clk   (clk),
    .ren   (ls_ren),
    .raddr (ls_raddr),
    .rdata (ls_rdata[63:0]),
    .wen   (ls_wen),
    .waddr (ls_waddr),
    .wdata (ls_wdata[63:0])
  );

  regfile_128x64 u_line_hi (
    .clk   (clk),
    .ren   (ls_ren),
    .raddr (ls_raddr),
    .rdata (ls_rdata[127:64]),
    .wen   (ls_wen),
    .waddr (ls_waddr),
    .wdata (ls_wdata[127:64])
  );

  // Job vectors
  logic [31:0]  job_count [1];
  logic [31:0]  job_fields [5];
  logic [130:0] words [MAX_WORDS];
  logic [73:0]  groups [MAX_SLOTS];
  int           slot_count;
  int           word_count;
  int           bubble_percent;
  int           gap_percent;
  int           errors = 0;
  int           checked = 0;

  // Word source, honouring the registered free count and the write in flight
  logic feeding = 1'b0;
  int   word_index;

  always @(posedge clk) begin
    fifo_wr <= 1'b0;
    if (feeding && word_index < word_count && fifo_free > 5'(fifo_wr)
        && $urandom_range(99) >= gap_percent) begin
      fifo_wr   <= 1'b1;
      fifo_last <= words[word_index][130];
      fifo_col  <= words[word_index][129:128];
      fifo_data <= words[word_index][127:0];
      word_index <= word_index + 1;
    end
  end

  // Slot sequencer: the readiness seen in a cycle admits the next one, the
  // readiness for a slot in between when this cycle has one, else the
  // readiness for none
  logic [1:0] next_column = 2'd0;
  int         slot_index;
  int         first_slot_time;
  int         last_slot_time;
  int         cycle = 0;

  always @(posedge clk) begin
    logic [1:0] column;
    cycle <= cycle + 1;
    column = next_column;
    if (slot_valid) column = (slot_col == 2'd2) ? 2'd0 : slot_col + 2'd1;
    next_column <= (rst || job_start) ? 2'd0 : column;
    slot_valid  <= 1'b0;
    if (!rst && feeding && slot_index < slot_count && (slot_valid ? dec_col_ready[column] : dec_col_ready_idle[column])
        && $urandom_range(99) >= bubble_percent) begin
      slot_valid <= 1'b1;
      slot_col   <= column;
      slot_index <= slot_index + 1;
      if (slot_index == 0) first_slot_time <= cycle;
      last_slot_time <= cycle;
    end
  end

  // Output check
  int output_index;
  int tag_pulses;
  int tile_end_pulses;
  int tag_expected;
  int tile_end_expected;

  always @(posedge clk) begin
    if (!rst && err_tag) tag_pulses <= tag_pulses + 1;
    if (!rst && err_tile_end) tile_end_pulses <= tile_end_pulses + 1;
    if (!rst && dec_valid) begin
      logic [73:0] expected;
      logic [71:0] mask;
      expected = groups[output_index];
      mask     = (expected[73:72] == 2'd1) ? 72'hff_ffff
               : (expected[73:72] == 2'd2) ? 72'hffff_ffff_ffff : {72{1'b1}};
      if (dec_col != 2'(output_index % 3) || (dec_pixels & mask) != expected[71:0]) begin
        if (errors < 10) begin
          $display("error: slot %0d column %0d: got %018h, expected %018h", output_index, dec_col,
                   dec_pixels & mask, expected[71:0]);
        end
        errors <= errors + 1;
      end
      output_index <= output_index + 1;
      checked      <= checked + 1;
    end
  end

  // Jobs
  string folder;

  task automatic load_job(input int number);
    $readmemh($sformatf("%s/job%0d.memh", folder, number), job_fields);
    slot_count = job_fields[3];
    word_count = job_fields[4];
    $readmemh($sformatf("%s/words%0d.memh", folder, number), words, 0, word_count - 1);
    $readmemh($sformatf("%s/pixels%0d.memh", folder, number), groups, 0, slot_count - 1);
  endtask

  // Drives job_start in the cycle after the calling edge
  task automatic start_job();
    cfg_w        <= job_fields[0][7:0];
    cfg_h        <= job_fields[1][7:0];
    cfg_rows     <= job_fields[2][11:0];
    job_start    <= 1'b1;
    word_index   <= 0;
    slot_index   <= 0;
    output_index <= 0;
    tag_pulses      <= 0;
    tile_end_pulses <= 0;
    @(posedge clk);
    job_start <= 1'b0;
    feeding   <= 1'b1;
  endtask

  task automatic finish_job(input int number);
    int limit;
    limit = 40 * slot_count + 2000;
    while (output_index < slot_count && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    if (limit == 0) begin
      $display("error: job %0d stopped after %0d of %0d slots, %0d of %0d words", number,
               output_index, slot_count, word_index, word_count);
      errors++;
    end
    if (word_index != word_count) begin
      $display("error: job %0d left %0d words unread", number, word_count - word_index);
      errors++;
    end
    if (tag_pulses != tag_expected || tile_end_pulses != tile_end_expected) begin
      $display("error: job %0d raised %0d tag and %0d tile-end errors, expected %0d and %0d", number,
               tag_pulses, tile_end_pulses, tag_expected, tile_end_expected);
      errors++;
    end
    $display("job %0d: W %0d H %0d rows %0d, %0d slots in %0d cycles", number, job_fields[0],
             job_fields[1], job_fields[2], slot_count, last_slot_time - first_slot_time + 1);
    feeding <= 1'b0;
    repeat (20) @(posedge clk);
  endtask

  // Reset in mid-job, then the next job starts in the first cycle after it
  task automatic reset_during(input int aborted, input int next);
    load_job(aborted);
    @(posedge clk);
    start_job();
    wait (slot_index >= slot_count / 2);
    @(posedge clk);
    rst     <= 1'b1;
    feeding <= 1'b0;
    repeat (3) @(posedge clk);
    $display("reset after %0d of %0d slots of job %0d", slot_index, slot_count, aborted);
    load_job(next);
    rst <= 1'b0;
    start_job();
    finish_job(next);
  endtask

  initial begin
    errors = 0;
    if (!$value$plusargs("vectors=%s", folder)) folder = "vectors";
    if (!$value$plusargs("bubbles=%d", bubble_percent)) bubble_percent = 25;
    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 20;
    $readmemh({folder, "/jobs.memh"}, job_count);

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    tag_expected      = 0;
    tile_end_expected = 0;
    for (int n = 0; n < int'(job_count[0]); n++) begin
      load_job(n);
      @(posedge clk);
      start_job();
      finish_job(n);
    end
    reset_during(3, 0);

    // A wrong column and a wrong tlast: both words are used and each raises its error once
    load_job(1);
    words[5][129:128] = words[5][129:128] ^ 2'd1;
    words[9][130]     = !words[9][130];
    tag_expected      = 1;
    tile_end_expected = 1;
    @(posedge clk);
    start_job();
    finish_job(1);

    if (errors == 0 && checked > 0) $display("BENCH PASS %0d groups", checked);
    else $display("BENCH FAIL %0d errors in %0d groups", errors, checked);
    $finish;
  end

endmodule
