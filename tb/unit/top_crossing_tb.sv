// Start handshake and reset unit testbench across the ring and core clocks
`timescale 1ns / 1ps

module top_crossing_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.13;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // Resets
  logic core_rst;
  logic core_rst_early;
  logic ring_rst;
  logic ring_rst_early;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_early (core_rst_early),
    .rst       (core_rst)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .rst_early (ring_rst_early),
    .rst       (ring_rst)
  );

  // Ring side
  logic        in_valid = 1'b0;
  logic [1:0]  in_cmd = '0;
  logic [7:0]  in_addr = '0;
  logic [31:0] in_data = '0;
  logic        out_valid;
  logic [1:0]  out_cmd;
  logic [3:0]  out_hop;
  logic [7:0]  out_addr;
  logic [31:0] out_data;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [11:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [1:0]  ring_pipes;
  logic [4:0]  ring_op;
  logic [7:0]  ring_w;
  logic [7:0]  ring_h;
  logic [11:0] ring_rows;
  logic        start_request;
  logic        reset_seen;
  logic        core_ack;
  logic        core_reset_flag;
  logic        core_err_tag;
  logic        core_err_tile_end;

  ring_node u_node (
    .clk       (ring_clk),
    .rst       (ring_rst),
    .rst_early (ring_rst_early),
    .in_valid  (in_valid),
    .in_cmd    (in_cmd),
    .in_hop    (4'd0),
    .in_addr   (in_addr),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_cmd   (out_cmd),
    .out_hop   (out_hop),
    .out_addr  (out_addr),
    .out_data  (out_data),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  ring_registers u_regs (
    .clk               (ring_clk),
    .rst               (ring_rst),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .job_pipes         (ring_pipes),
    .job_op            (ring_op),
    .job_w             (ring_w),
    .job_h             (ring_h),
    .job_rows          (ring_rows),
    .start_request     (start_request),
    .reset_seen        (reset_seen),
    .core_ack          (core_ack),
    .core_reset_flag   (core_reset_flag),
    .core_err_tag      (core_err_tag),
    .core_err_tile_end (core_err_tile_end)
  );

  // Core side
  logic        start;
  logic        job_start;
  logic        job_setup;
  logic        busy;

  assign busy = u_job.busy;
  logic        job_complete;
  logic [1:0]  cfg_pipes;
  logic [4:0]  cfg_op;
  logic [7:0]  cfg_w;
  logic [7:0]  cfg_h;
  logic [11:0] cfg_rows;
  logic [15:0] tile_area;
  logic [1:0]  pipe_clock_enable;
  logic [1:0]  pipe_done;
  logic        err_tag = 1'b0;

  core_handshake u_handshake (
    .clk               (clk),
    .rst               (core_rst),
    .start_request     (start_request),
    .reset_seen        (reset_seen),
    .job_complete      (job_complete),
    .err_tag           (err_tag),
    .err_tile_end      (1'b0),
    .start             (start),
    .core_ack          (core_ack),
    .core_reset_flag   (core_reset_flag),
    .core_err_tag      (core_err_tag),
    .core_err_tile_end (core_err_tile_end)
  );

  job_control #(.PIPES(2)) u_job (
    .clk               (clk),
    .rst               (core_rst),
    .start             (start),
    .ring_pipes        (ring_pipes),
    .ring_op           (ring_op),
    .ring_w            (ring_w),
    .ring_h            (ring_h),
    .ring_rows         (ring_rows),
    .pipe_done         (pipe_done),
    .cout_idle         (1'b1),
    .job_start         (job_start),
    .job_setup         (job_setup),
    .job_complete      (job_complete),
    .cfg_pipes         (cfg_pipes),
    .cfg_op            (cfg_op),
    .cfg_w             (cfg_w),
    .cfg_h             (cfg_h),
    .cfg_rows          (cfg_rows),
    .tile_area         (tile_area),
    .pipe_clock_enable (pipe_clock_enable)
  );

  // Pipes finish a fixed time after the start, unless reset
  int job_length = 300;
  int job_timer;
  int job_starts;
  int job_completions;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      job_timer <= 0;
      pipe_done <= 2'b11;
    end else if (job_start) begin
      job_timer <= job_length;
      pipe_done <= 2'b00;
    end else if (job_timer > 1) begin
      job_timer <= job_timer - 1;
    end else begin
      pipe_done <= 2'b11;
    end
  end

  always @(posedge clk) begin
    if (job_start) job_starts++;
    if (job_complete) job_completions++;
  end

  int errors = 0;

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  // Ring accesses with hop 0
  task automatic access(input logic [1:0] cmd, input logic [7:0] addr, input logic [31:0] data,
                        output logic valid, output logic [31:0] value);
    @(negedge ring_clk);
    in_valid = 1'b1;
    in_cmd   = cmd;
    in_addr  = addr;
    in_data  = data;
    @(negedge ring_clk);
    in_valid = 1'b0;
    valid    = out_valid;
    value    = out_data;
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] data);
    logic        valid;
    logic [31:0] value;
    access(2'd1, addr, data, valid, value);
    check(valid, $sformatf("write of %02x served", addr));
  endtask

  task automatic read_register(input logic [7:0] addr, output logic [31:0] value);
    logic valid;
    access(2'd2, addr, 32'd0, valid, value);
    check(valid, $sformatf("read of %02x served", addr));
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(addr, value);
    check(value == expected, $sformatf("%s: %02x reads %08x, expected %08x", what, addr, value, expected));
  endtask

  task automatic wait_core_reset_cleared();
    logic [31:0] status;
    for (int tries = 0; tries < 20; tries++) begin
      read_register(8'h02, status);
      if (!status[2]) break;
    end
    check(status == 32'd0, $sformatf("STATUS %08x after the core reset report", status));
  endtask

  task automatic run_job(input string what);
    int          starts;
    logic [31:0] status;
    starts = job_starts;
    write_register(8'h01, 32'd1);
    expect_register(8'h02, 32'h1, {what, ": busy"});
    for (int tries = 0; tries < 1000; tries++) begin
      read_register(8'h02, status);
      if (!status[0]) break;
    end
    check(status == 32'h2, $sformatf("%s: STATUS %08x at the end", what, status));
    check(job_starts == starts + 1, $sformatf("%s: %0d job starts", what, job_starts - starts));
  endtask

  logic [31:0] status;
  int          starts;
  int          completions;

  initial begin
    // Both resets
    repeat (40) @(posedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    wait_core_reset_cleared();
    expect_register(8'h03, 32'd0, "ERROR after reset");
    check(job_starts == 0, "no job after reset");

    write_register(8'h04, 32'h3);
    write_register(8'h05, 32'h10);
    write_register(8'h06, 32'd128);
    write_register(8'h07, 32'd8);
    write_register(8'h08, 32'd12);
    run_job("first job");
    check(cfg_w == 8'd128 && cfg_h == 8'd8 && cfg_rows == 12'd12 && cfg_pipes == 2'b11 && cfg_op == 5'h10,
          "configuration captured");
    check(tile_area == 16'd1024, "tile area");

    // Core reset alone during a job
    write_register(8'h01, 32'd1);
    repeat (100) @(posedge clk);
    check(busy, "core busy before the reset");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (60) @(posedge clk);
    expect_register(8'h02, 32'h4, "STATUS in a core reset during a job");
    expect_register(8'h03, 32'h10, "ERROR in a core reset during a job");
    write_register(8'h03, 32'h1F);
    write_register(8'h01, 32'd1);
    expect_register(8'h02, 32'h4, "STATUS after a start in a core reset");
    expect_register(8'h03, 32'h10, "start in a core reset");
    write_register(8'h03, 32'h1F);
    starts = job_starts;

    // Start in the first cycle after the core reset ends
    @(negedge ring_clk);
    #2.0;
    rst_n = 1'b1;
    write_register(8'h01, 32'd1);
    read_register(8'h03, status);
    if (status[4]) begin
      wait_core_reset_cleared();
      write_register(8'h03, 32'h1F);
      run_job("start after the core reset report");
    end else begin
      read_register(8'h02, status);
      for (int tries = 0; tries < 100 && status[0]; tries++) read_register(8'h02, status);
      check(status == 32'h2, "job started at the end of a core reset");
      check(job_starts == starts + 1, "one job after the core reset");
    end

    // Request pending across a core reset
    for (int delay = 0; delay < 12; delay++) begin
      starts = job_starts;
      fork
        write_register(8'h01, 32'd1);
        begin
          #(4.0 + 1.7 * real'(delay));
          rst_n = 1'b0;
        end
      join
      repeat (30) @(posedge clk);
      starts = job_starts;
      @(negedge clk);
      rst_n = 1'b1;
      repeat (400) @(posedge clk);
      check(job_starts == starts, $sformatf("request cut by a core reset started a job, delay %0d", delay));
      check(!busy, "core idle after a cut request");
      read_register(8'h02, status);
      check(status == 32'd0, $sformatf("STATUS %08x after a cut request, delay %0d", status, delay));
      write_register(8'h03, 32'h1F);
      expect_register(8'h03, 32'd0, "errors cleared after a cut request");
    end
    run_job("job after cut requests");

    // Ring reset alone during a job
    completions = job_completions;
    starts      = job_starts;
    write_register(8'h01, 32'd1);
    repeat (50) @(posedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (400) @(posedge clk);
    check(job_completions == completions + 1, "job completed across a ring reset");
    check(!core_ack && !busy, "no acknowledge across a ring reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // Start in the first ring cycles after the ring reset ends
    in_valid = 1'b1;
    in_cmd   = 2'd1;
    in_addr  = 8'h04;
    in_data  = 32'h1;
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      if (out_valid) break;
    end
    in_valid = 1'b0;
    expect_register(8'h02, 32'd0, "STATUS after a ring reset");
    expect_register(8'h04, 32'h1, "PIPES written after a ring reset");
    write_register(8'h06, 32'd24);
    write_register(8'h07, 32'd4);
    write_register(8'h08, 32'd1);
    run_job("job after a ring reset");
    check(cfg_w == 8'd24 && cfg_pipes == 2'b01, "new configuration captured");

    // Ring reset that ends while the core still runs the job
    job_length  = 2000;
    starts      = job_starts;
    write_register(8'h01, 32'd1);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (40) @(posedge clk);
    ring_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    write_register(8'h04, 32'h3);
    write_register(8'h06, 32'd128);
    write_register(8'h07, 32'd8);
    write_register(8'h08, 32'd4);
    job_length = 300;
    run_job("job queued behind an unreported one");
    check(job_starts == starts + 2, "queued job ran after the first");

    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
