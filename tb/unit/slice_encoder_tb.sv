// Unit testbench of slice_encoder against the reference model's group codes
`timescale 1ns / 1ps

module slice_encoder_tb;

  localparam int MAX_SLOTS = 8192;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         job_start = 1'b0;
  logic [7:0]   cfg_w = 8'd0;
  logic [7:0]   cfg_h = 8'd0;
  logic [11:0]  cfg_rows = 12'd0;
  logic         enc_valid = 1'b0;
  logic [1:0]   enc_col = 2'd0;
  logic [71:0]  enc_pixels = '0;
  logic         code_valid;
  logic [1:0]   code_col;
  logic [111:0] code_bits;
  logic [6:0]   code_len;
  logic         code_demand;
  logic         code_tile_last;
  logic         ls_ren;
  logic [6:0]   ls_raddr;
  logic [127:0] ls_rdata;
  logic         ls_wen;
  logic [6:0]   ls_waddr;
  logic [127:0] ls_wdata;

  always #0.5 clk = ~clk;

  slice_encoder dut (
    .clk            (clk),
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
    .ls_ren         (ls_ren),
    .ls_raddr       (ls_raddr),
    .ls_rdata       (ls_rdata),
    .ls_wen         (ls_wen),
    .ls_waddr       (ls_waddr),
    .ls_wdata       (ls_wdata)
  );

  // Line store: two 128 x 64 wrappers, read data two cycles after the address
  logic [127:0] line_store [128];
  logic [127:0] read_stage;
  int           errors = 0;

  always_ff @(posedge clk) begin
    if (ls_ren) begin
      read_stage <= line_store[ls_raddr];
    end
    ls_rdata <= read_stage;
    if (ls_wen) begin
      line_store[ls_waddr] <= ls_wdata;
    end
    if (ls_ren && ls_wen && ls_raddr == ls_waddr) begin
      $display("ERROR line store entry %0d read and written in one cycle", ls_raddr);
      errors++;
    end
    if ((ls_ren && ls_raddr > 7'd125) || (ls_wen && ls_waddr > 7'd125)) begin
      $display("ERROR line store address outside the column regions");
      errors++;
    end
  end

  // Expected codes, in slot order
  logic [199:0] slots [MAX_SLOTS];
  logic [31:0]  job_fields [4];
  logic [31:0]  job_count [1];
  int           expected_head = 0;
  int           slot_count = 0;
  int           checked = 0;

  always_ff @(posedge clk) begin
    if (code_valid) begin
      logic [199:0] expect_slot;
      if (expected_head >= slot_count) begin
        $display("ERROR code beyond the job's %0d slots", slot_count);
        errors++;
      end else begin
        expect_slot = slots[expected_head];
        if (code_col != expect_slot[194:193] || code_tile_last != expect_slot[192]
            || code_demand != expect_slot[191] || code_len != expect_slot[190:184]
            || code_bits != expect_slot[183:72]) begin
          if (errors < 10) begin
            $display("ERROR slot %0d: col %0d/%0d last %0d/%0d demand %0d/%0d len %0d/%0d",
                     expected_head, code_col, expect_slot[194:193], code_tile_last,
                     expect_slot[192], code_demand, expect_slot[191], code_len,
                     expect_slot[190:184]);
            $display("      code %h", code_bits);
            $display("  expected %h", expect_slot[183:72]);
          end
          errors++;
        end
        checked++;
      end
      expected_head <= expected_head + 1;
    end
  end

  // Stimulus
  string folder;
  int    gap_percent;

  task automatic run_job(input int number);
    string name;
    name = $sformatf("%s/job%0d.memh", folder, number);
    $readmemh(name, job_fields);
    name = $sformatf("%s/groups%0d.memh", folder, number);
    $readmemh(name, slots, 0, job_fields[3] - 1);
    @(posedge clk);
    cfg_w <= job_fields[0][7:0];
    cfg_h <= job_fields[1][7:0];
    cfg_rows <= job_fields[2][11:0];
    job_start <= 1'b1;
    expected_head <= 0;
    slot_count = job_fields[3];
    @(posedge clk);
    job_start <= 1'b0;
    repeat (number % 2 == 0 ? 4 : 0) @(posedge clk);
    for (int slot = 0; slot < slot_count; slot++) begin
      while ($urandom_range(99) < gap_percent) begin
        enc_valid <= 1'b0;
        enc_pixels <= 72'({$urandom, $urandom, $urandom});
        @(posedge clk);
      end
      enc_valid <= 1'b1;
      enc_col <= slots[slot][194:193];
      enc_pixels <= slots[slot][71:0];
      @(posedge clk);
    end
    enc_valid <= 1'b0;
    repeat (12) @(posedge clk);
    if (expected_head != slot_count) begin
      $display("ERROR job %0d: %0d of %0d codes", number, expected_head, slot_count);
      errors++;
    end
    $display("job %0d: W %0d H %0d rows %0d, %0d groups, gaps %0d%%, %0d errors so far",
             number, job_fields[0], job_fields[1], job_fields[2], slot_count, gap_percent, errors);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/slice_encoder_vectors";
    end
    $readmemh({folder, "/jobs.memh"}, job_count);
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    for (int number = 0; number < int'(job_count[0]); number++) begin
      gap_percent = number % 3 == 0 ? 0 : number % 3 == 1 ? 30 : 70;
      run_job(number);
    end
    gap_percent = 50;
    run_job(0);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS %0d groups", checked);
    end else begin
      $display("BENCH FAIL %0d errors in %0d groups", errors, checked);
    end
    $finish;
  end

endmodule
