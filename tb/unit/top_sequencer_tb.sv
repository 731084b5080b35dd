// Slot sequencer unit testbench: admission rule, readiness choice, column
// rotation, slot count and full rate
`timescale 1ns / 1ps

module top_sequencer_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         rst_early = 1'b1;
  logic         job_setup = 1'b0;
  logic [15:0]  tile_area = '0;
  logic [11:0]  cfg_rows = '0;
  logic [1:0]   cfg_pipes = '0;
  logic         span_tvalid = 1'b0;
  logic         span_tready;
  logic [191:0] span_tdata = '0;
  logic [23:0]  span_tstrb = '0;
  logic [5:0]   dec_col_ready = '0;
  logic [5:0]   dec_col_ready_idle = '0;
  logic [1:0]   out_room = '0;
  logic [1:0]   slot_valid;
  logic [1:0]   slot_col;
  logic [191:0] span_pixels;
  logic [23:0]  span_strb;

  always #0.5 clk = ~clk;

  slot_sequencer #(.PIPES(2)) u_dut (
    .clk                (clk),
    .rst                (rst),
    .rst_early          (rst_early),
    .job_setup          (job_setup),
    .tile_area          (tile_area),
    .cfg_rows           (cfg_rows),
    .cfg_pipes          (cfg_pipes),
    .span_tvalid        (span_tvalid),
    .span_tready        (span_tready),
    .span_tdata         (span_tdata),
    .span_tstrb         (span_tstrb),
    .dec_col_ready      (dec_col_ready),
    .dec_col_ready_idle (dec_col_ready_idle),
    .out_room           (out_room),
    .slot_valid         (slot_valid),
    .slot_col           (slot_col),
    .span_pixels        (span_pixels),
    .span_strb          (span_strb)
  );

  int errors = 0;
  int admitted = 0;
  int ready_percent = 100;
  int valid_percent = 100;

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 10) $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  // Checks on every edge, against the readiness of the cycle before: a
  // pipe's readiness for a slot admitted in that cycle when span_tready was
  // high there, and its readiness for none when it was low
  // A running job with span_tready low and every enabled pipe ready for the
  // next column, without a slot in between, must see span_tready high after
  // the edge.
  logic [5:0] ready_before = '0;
  logic [1:0] room_before = '0;
  logic [1:0] expected_col = '0;
  int         slots_left = 0;
  bit         must_open = 1'b0;
  bit         all_ready;

  always @(posedge clk) begin
    if (must_open) begin
      check(span_tready, "span_tready low with every enabled pipe ready for the next column");
    end
    must_open = 1'b0;
    if (rst) begin
      slots_left = 0;
    end else if (!rst_early && !job_setup && u_dut.running && !span_tready && slots_left > 0) begin
      all_ready = 1'b1;
      for (int p = 0; p < 2; p++) begin
        if (cfg_pipes[p] && !(dec_col_ready_idle[3*p + int'(expected_col)] && out_room[p])) begin
          all_ready = 1'b0;
        end
      end
      must_open = all_ready;
    end
    if (rst) begin
      check(!span_tready, "span_tready low in reset");
    end
    if (span_tvalid && span_tready) begin
      admitted++;
      slots_left--;
      check(slot_valid == cfg_pipes, "slot to every enabled pipe");
      check(slot_col == expected_col, $sformatf("column %0d, expected %0d", slot_col, expected_col));
      for (int p = 0; p < 2; p++) begin
        if (cfg_pipes[p]) begin
          check(ready_before[3*p + int'(slot_col)] && room_before[p], "admitted without readiness a cycle ahead");
        end
      end
      check(span_pixels == span_tdata && span_strb == span_tstrb, "span beat handed to the pipes");
      expected_col = (expected_col == 2'd2) ? 2'd0 : expected_col + 2'd1;
    end else begin
      check(slot_valid == 2'b00, "no slot without admission");
    end
    ready_before = span_tready ? dec_col_ready : dec_col_ready_idle;
    room_before  = out_room;
  end

  // Random readiness and beats
  always @(negedge clk) begin
    // Readiness with a slot in between implies readiness without one
    for (int i = 0; i < 6; i++) begin
      dec_col_ready[i]      = $urandom_range(99) < ready_percent;
      dec_col_ready_idle[i] = dec_col_ready[i] || $urandom_range(99) < ready_percent;
    end
    for (int p = 0; p < 2; p++) out_room[p] = $urandom_range(99) < ready_percent;
    if (!span_tvalid || span_tready) begin
      span_tvalid = $urandom_range(99) < valid_percent;
      for (int i = 0; i < 6; i++) span_tdata[32*i +: 32] = $urandom();
      span_tstrb = 24'($urandom());
    end
  end

  task automatic run_job(input int w, input int h, input int rows, input logic [1:0] pipes, output int cycles);
    int expected;
    int start_count;
    expected    = 3 * ((w * h + 2) / 3) * rows;
    start_count = admitted;
    @(negedge clk);
    tile_area    = 16'(w * h);
    cfg_rows     = 12'(rows);
    cfg_pipes    = pipes;
    job_setup    = 1'b1;
    expected_col = 2'd0;
    slots_left   = expected;
    @(negedge clk);
    job_setup = 1'b0;
    cycles    = 0;
    while (admitted - start_count < expected && cycles < 100 * expected) begin
      @(negedge clk);
      cycles++;
    end
    repeat (20) @(negedge clk);
    check(admitted - start_count == expected,
          $sformatf("%0d x %0d x %0d: %0d slots, expected %0d", w, h, rows, admitted - start_count, expected));
    check(!span_tready, "span_tready low after the job");
  endtask

  int cycles;

  initial begin
    repeat (10) @(negedge clk);
    rst_early = 1'b0;
    @(negedge clk);
    rst = 1'b0;
    repeat (10) @(negedge clk);
    check(admitted == 0, "no slot without a job");

    // Full rate at W = 128
    run_job(128, 8, 2, 2'b11, cycles);
    check(cycles <= 3 * 342 * 2 + 4, $sformatf("full rate: %0d cycles for %0d slots", cycles, 3 * 342 * 2));

    // Random stalls
    ready_percent = 80;
    valid_percent = 70;
    run_job(24, 4, 1, 2'b11, cycles);
    run_job(40, 2, 3, 2'b01, cycles);
    run_job(127, 16, 1, 2'b10, cycles);
    ready_percent = 60;
    run_job(64, 4, 2, 2'b11, cycles);

    // Reset in mid-job closes the port from the early stage on
    ready_percent = 100;
    valid_percent = 100;
    @(negedge clk);
    tile_area = 16'd1024;
    cfg_rows  = 12'd4;
    cfg_pipes = 2'b11;
    job_setup = 1'b1;
    expected_col = 2'd0;
    slots_left   = 3 * ((1024 + 2) / 3) * 4;
    @(negedge clk);
    job_setup = 1'b0;
    repeat (50) @(negedge clk);
    rst_early = 1'b1;
    @(negedge clk);
    check(!span_tready, "span_tready low once the early reset stage is set");
    rst = 1'b1;
    repeat (5) @(negedge clk);
    rst_early = 1'b0;
    @(negedge clk);
    rst = 1'b0;
    repeat (20) @(negedge clk);
    check(!span_tready, "no admission after a reset without a new job");

    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
