// Testbench of the job handshake at the block's ports: resets next to the
// acknowledge, and a two-pipe job whose last compressed words arrive apart
module handshake_tb;
  import bench_pkg::*;

  localparam real WATCHDOG_NS = 150000.0;

  // Design ports
  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;
  logic         span_tvalid;
  logic         span_tready;
  logic [191:0] span_tdata;
  logic [23:0]  span_tstrb;
  logic         span_tlast;
  logic         cin_tvalid;
  logic         cin_tready;
  logic [127:0] cin_tdata;
  logic [2:0]   cin_tdest;
  logic         cin_tlast;
  logic         cout_tvalid;
  logic         cout_tready;
  logic [127:0] cout_tdata;
  logic [2:0]   cout_tdest;
  logic         cout_tlast;
  logic [255:0] rret_in_data;
  logic [31:0]  rret_in_side;
  logic [255:0] rret_out_data;
  logic [31:0]  rret_out_side;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [1:0]   ring_in_cmd;
  logic [3:0]   ring_in_hop;
  logic [7:0]   ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [1:0]   ring_out_cmd;
  logic [3:0]   ring_out_hop;
  logic [7:0]   ring_out_addr;
  logic [31:0]  ring_out_data;

  blit_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .span_tvalid    (span_tvalid),
    .span_tready    (span_tready),
    .span_tdata     (span_tdata),
    .span_tstrb     (span_tstrb),
    .span_tlast     (span_tlast),
    .cin_tvalid     (cin_tvalid),
    .cin_tready     (cin_tready),
    .cin_tdata      (cin_tdata),
    .cin_tdest      (cin_tdest),
    .cin_tlast      (cin_tlast),
    .cout_tvalid    (cout_tvalid),
    .cout_tready    (cout_tready),
    .cout_tdata     (cout_tdata),
    .cout_tdest     (cout_tdest),
    .cout_tlast     (cout_tlast),
    .rret_in_data   (rret_in_data),
    .rret_in_side   (rret_in_side),
    .rret_out_data  (rret_out_data),
    .rret_out_side  (rret_out_side),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_cmd    (ring_in_cmd),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_cmd   (ring_out_cmd),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_out       (scan_out)
  );

  span_source span_driver (
    .clk         (clk),
    .span_tvalid (span_tvalid),
    .span_tready (span_tready),
    .span_tdata  (span_tdata),
    .span_tstrb  (span_tstrb),
    .span_tlast  (span_tlast)
  );

  compressed_source compressed_driver (
    .clk        (clk),
    .cin_tvalid (cin_tvalid),
    .cin_tready (cin_tready),
    .cin_tdata  (cin_tdata),
    .cin_tdest  (cin_tdest),
    .cin_tlast  (cin_tlast)
  );

  compressed_sink compressed_receiver (
    .clk         (clk),
    .cout_tvalid (cout_tvalid),
    .cout_tready (cout_tready),
    .cout_tdata  (cout_tdata),
    .cout_tdest  (cout_tdest),
    .cout_tlast  (cout_tlast)
  );

  read_return_checker read_return (
    .clk           (clk),
    .rret_in_data  (rret_in_data),
    .rret_in_side  (rret_in_side),
    .rret_out_data (rret_out_data),
    .rret_out_side (rret_out_side)
  );

  ring_host ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_cmd    (ring_in_cmd),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_cmd   (ring_out_cmd),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data)
  );

  // Clocks
  // The ring clock runs at 5.003 ns from a phase of 0.37 ns, so its edges
  // drift across the core's from job to job. In the run ack_with_core_reset
  // every ring edge falls on a core edge instead, and the clock stays low
  // after a falling edge while ring_held is set.
  real   clk_period_ns;
  real   ring_half_ns;
  real   ring_phase_ns;
  bit    ring_held;
  string test;

  initial begin
    clk = 1'b0;
    clk_period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    real period_ns;
    string run;
    ring_clk  = 1'b0;
    ring_held = 1'b0;
    period_ns = 1.0;
    run       = "";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", run));
    if (run == "ack_with_core_reset") begin
      ring_half_ns  = 2.5 * period_ns;
      ring_phase_ns = 0.5 * period_ns;
    end else begin
      ring_half_ns  = 2.5015;
      ring_phase_ns = 0.37;
    end
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #(ring_half_ns);
      ring_clk = 1'b0;
      #(ring_half_ns);
      wait (!ring_held);
    end
  end

  // Run bookkeeping
  job_t        job;
  logic [31:0] signature_reported [2];

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int job_timeout_cycles();
    return 8 * job.span_beats + 4 * job.cin_words + 4000;
  endfunction

  task automatic expect_signatures(input logic [31:0] expected [2], input string what);
    ring.expect_register(ADDR_SIGNATURE0, expected[0], what);
    ring.expect_register(ADDR_SIGNATURE1, expected[1], what);
  endtask

  // Resets
  task automatic reset_all();
    logic [31:0] status;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    core_cycles(40);
    compressed_receiver.watch();
    #0.3;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    signature_reported = '{32'd0, 32'd0};
    ring.idle(4);
    wait_core_reset_seen(status);
    if (status !== 32'd0) begin
      fail($sformatf("STATUS reads %08x after reset", status));
    end
    ring.expect_register(ADDR_ERROR, 32'd0, "after reset");
    expect_signatures(signature_reported, "after reset");
  endtask

  // STATUS once the ring has seen a core reset and its end
  task automatic wait_core_reset_seen(output logic [31:0] status);
    ring.idle(20);
    ring.read_register(ADDR_STATUS, status);
    for (int tries = 0; tries < 20 && status[STATUS_CORE_RESET]; tries++) begin
      ring.read_register(ADDR_STATUS, status);
    end
    if (status[STATUS_CORE_RESET]) begin
      fail("the ring still sees the core in reset");
    end
  endtask

  // Cases
  task automatic load_case(input string name);
    logic [31:0] fields [0:8];
    logic [31:0] values [0:1];
    $readmemh(case_file(name, "job.memh"), fields);
    job.pipes         = fields[0];
    job.op            = fields[1];
    job.width         = fields[2];
    job.height        = fields[3];
    job.rows          = fields[4];
    job.cin_words     = fields[5];
    job.span_beats    = fields[6];
    job.cout_words[0] = fields[7];
    job.cout_words[1] = fields[8];
    values = '{32'hx, 32'hx};
    $readmemh(case_file(name, "signature.memh"), values);
    if ($isunknown(values[0]) || $isunknown(values[1])) begin
      fail($sformatf("case %s has no signatures", name));
      finish_run();
    end
    job.signature = values;
    span_driver.load(name, job.span_beats);
    compressed_driver.load(name, job.cin_words);
    compressed_receiver.load(name, job.cout_words[0], job.cout_words[1]);
  endtask

  task automatic configure();
    ring.write_register(ADDR_PIPES, job.pipes);
    ring.write_register(ADDR_OP, job.op);
    ring.write_register(ADDR_WIDTH, job.width);
    ring.write_register(ADDR_HEIGHT, job.height);
    ring.write_register(ADDR_ROWS, job.rows);
  endtask

  task automatic begin_traffic();
    compressed_receiver.set_ready(100);
    span_driver.begin_stream(100);
    compressed_driver.begin_stream(100);
  endtask

  task automatic halt_traffic();
    span_driver.halt();
    compressed_driver.halt();
  endtask

  task automatic prepare_job(input string name);
    load_case(name);
    configure();
    begin_traffic();
  endtask

  task automatic start_job();
    logic [31:0] status;
    ring.write_register(ADDR_CONTROL, 32'd1);
    ring.read_register(ADDR_STATUS, status);
    if (status !== 32'd1) begin
      fail($sformatf("STATUS reads %08x after an accepted start", status));
    end
  endtask

  // Polled on the falling edge, so the last word left on the edge before
  task automatic wait_last_word(input string what);
    int cycles;
    cycles = 0;
    while (!compressed_receiver.complete()) begin
      @(negedge clk);
      cycles++;
      if (cycles > job_timeout_cycles()) begin
        fail($sformatf("%s: output incomplete, %0d+%0d of %0d+%0d words", what,
                       compressed_receiver.received[0], compressed_receiver.received[1],
                       job.cout_words[0], job.cout_words[1]));
        finish_run();
      end
    end
  endtask

  task automatic wait_until_idle(input string what);
    logic [31:0] status;
    status = 32'd1;
    for (int tries = 0; tries < 200 && status[STATUS_BUSY]; tries++) begin
      ring.idle(4);
      ring.read_register(ADDR_STATUS, status);
    end
    if (status !== 32'd2) begin
      fail($sformatf("%s: STATUS reads %08x at the end of the job", what, status));
    end
  endtask

  // A whole job with its checks, whose signatures are then reported
  task automatic run_job(input string name);
    prepare_job(name);
    start_job();
    wait_last_word(name);
    wait_until_idle(name);
    ring.expect_register(ADDR_ERROR, 32'd0, name);
    signature_reported = job.signature;
    expect_signatures(signature_reported, name);
    halt_traffic();
  endtask

  // Core reset as a pulse on rst_n
  task automatic pulse_core_reset(input real width_ns);
    rst_n = 1'b0;
    compressed_receiver.ignore();
    #(width_ns);
    rst_n = 1'b1;
    compressed_receiver.watch();
  endtask

  // Acknowledge and core-reset flag seen on the same ring edge
  // The ring accepts the start on the ring edge that is also the core edge on
  // which a short core reset raises the core-reset flag, so it samples the
  // flag still low. The core leaves reset two cycles later, sees the request
  // only then and runs the job, while the ring clock is held. When it runs
  // again, the synchronizer brings the acknowledge and the flag together in
  // the request phase, and the ring must count the job as aborted and keep
  // the signatures of the job before. The start edge is swept over five
  // core cycles around that point, and every one must give an abort.
  task automatic run_ack_with_core_reset();
    logic [31:0] status;
    int          started;
    int          cycles;

    run_job("rop_5");
    started = 0;
    for (int shift = -2; shift <= 2; shift++) begin
      prepare_job((shift % 2 == 0) ? "rop_6" : "rop_7");
      @(posedge ring_clk);
      fork
        begin
          #((2.3 + shift) * clk_period_ns);
          pulse_core_reset(0.4 * clk_period_ns);
        end
        ring.write_register(ADDR_CONTROL, 32'd1);
      join
      ring_held = 1'b1;

      cycles = 0;
      while (!compressed_receiver.complete() && cycles < job_timeout_cycles()) begin
        @(negedge clk);
        cycles++;
      end
      if (compressed_receiver.complete()) begin
        started++;
        core_cycles(20);
      end else if (compressed_receiver.total_received() != 0) begin
        fail($sformatf("start edge %0d: %0d words of the job left", shift, compressed_receiver.total_received()));
      end
      ring_held = 1'b0;

      wait_core_reset_seen(status);
      if (status !== 32'd0) begin
        fail($sformatf("start edge %0d: STATUS reads %08x after the aborted job", shift, status));
      end
      ring.expect_register(ADDR_ERROR, ERROR_START_RESET, $sformatf("start edge %0d", shift));
      expect_signatures(signature_reported, $sformatf("start edge %0d: aborted job", shift));
      ring.write_register(ADDR_ERROR, ERROR_ALL);
      halt_traffic();
      core_cycles(50);
    end
    $display("note: %0d of 5 jobs ran with the core-reset flag up", started);
    if (started == 0) begin
      fail("no job ran with the core-reset flag up");
    end

    run_job("rop_8");
  endtask

  // Core reset just after the acknowledge
  // A core reset that reaches the ring before the acknowledge makes the job
  // aborted, even with every word out. Each job takes the reset a whole number
  // of core cycles after its last word, and the ring's phase drifts from job
  // to job. Either outcome must be whole, both must occur, and a reset three
  // ring cycles after the last word must find the job complete.
  task automatic run_core_reset_after_ack();
    logic [31:0] status;
    logic [31:0] errors;
    logic [31:0] signature [2];
    int          aborted;
    int          completed;

    run_job("rop_5");
    aborted   = 0;
    completed = 0;
    for (int delay = 0; delay <= 15; delay++) begin
      prepare_job((delay % 2 == 0) ? "rop_6" : "rop_5");
      start_job();
      wait_last_word($sformatf("core reset %0d ns after the last word", delay));
      #(delay * clk_period_ns + 0.3);
      halt_traffic();
      pulse_core_reset(3.0 * clk_period_ns);

      wait_core_reset_seen(status);
      ring.read_register(ADDR_ERROR, errors);
      ring.read_register(ADDR_SIGNATURE0, signature[0]);
      ring.read_register(ADDR_SIGNATURE1, signature[1]);
      if (status === 32'd2 && errors === 32'd0 && signature[0] === job.signature[0]
          && signature[1] === job.signature[1]) begin
        completed++;
        signature_reported = job.signature;
      end else if (status === 32'd0 && errors === ERROR_START_RESET && signature[0] === signature_reported[0]
                   && signature[1] === signature_reported[1]) begin
        aborted++;
        if (delay >= 15) begin
          fail($sformatf("core reset %0d ns after the last word: job aborted", delay));
        end
      end else begin
        fail($sformatf("core reset %0d ns after the last word: STATUS %08x, ERROR %08x, signatures %08x %08x",
                       delay, status, errors, signature[0], signature[1]));
      end
      ring.write_register(ADDR_ERROR, ERROR_ALL);
      core_cycles(20);
    end
    $display("note: %0d jobs aborted and %0d complete with a core reset after the last word", aborted, completed);
    if (aborted == 0 || completed == 0) begin
      fail("the core resets did not give both outcomes");
    end

    run_job("rop_7");
  endtask

  // Short ring reset just after the acknowledge
  // A ring reset of 2 ns takes the domain out of reset on the fifth ring edge,
  // while an acknowledge raised before it can still be on its way through the
  // synchronizer. Busy can then read 1 for up to two ring cycles, and a write
  // there counts as a write while busy. Half of the jobs read STATUS from the
  // first served edge on, the other half write PIPES there. Each job takes
  // the reset a whole number of core cycles after its last word, where the
  // ring's phase decides whether the acknowledge is still on its way. The
  // first job of each half holds its last word back and releases it against
  // the reset, as start_in_stale_ack does, so that case occurs at any period.
  task automatic run_ring_reset_after_ack();
    ring_word_t  response;
    logic [31:0] errors;
    logic [31:0] pipes;
    int          busy_first;
    int          refused;

    run_job("rop_5");
    busy_first = 0;
    refused    = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int delay = -1; delay <= 15; delay++) begin
        string what;
        what = $sformatf("ring reset %0d core cycles after the last word, %s", delay,
                         (pass == 0) ? "STATUS read" : "PIPES written");
        if (delay < 0) begin
          what = $sformatf("ring reset against the held last word, %s",
                           (pass == 0) ? "STATUS read" : "PIPES written");
        end
        prepare_job("rop_6");
        start_job();
        if (delay < 0) begin
          hold_last_word(what);
          @(negedge ring_clk);
          ring_rst_n = 1'b0;
          fork
            begin
              @(posedge clk);
              @(negedge clk);
              compressed_receiver.set_ready(100);
              @(negedge clk);
              compressed_receiver.set_ready(0);
            end
          join_none
        end else begin
          wait_last_word(what);
          #(delay * clk_period_ns + 0.3);
          ring_rst_n = 1'b0;
        end
        #2.0;
        ring_rst_n = 1'b1;
        signature_reported = '{32'd0, 32'd0};
        repeat (4) @(posedge ring_clk);

        if (pass == 0) begin
          @(negedge ring_clk);
          for (int cycle = 0; cycle < 4; cycle++) begin
            ring.read_next(ADDR_STATUS, response);
            if (!response.valid) begin
              fail($sformatf("%s: no response on ring edge %0d after the reset", what, cycle + 5));
            end else if (response.data[STATUS_BUSY] && cycle >= 2) begin
              fail($sformatf("%s: busy on ring edge %0d after the reset", what, cycle + 5));
            end else if (response.data & ~32'd1) begin
              fail($sformatf("%s: STATUS reads %08x after the reset", what, response.data));
            end
            if (cycle == 0 && response.data[STATUS_BUSY]) begin
              busy_first++;
            end
          end
          ring.release_bus();
        end else begin
          ring.write_register(ADDR_PIPES, 32'd2);
          ring.read_register(ADDR_ERROR, errors);
          ring.read_register(ADDR_PIPES, pipes);
          if (errors === ERROR_WRITE_BUSY && pipes === 32'd0) begin
            refused++;
          end else if (errors !== 32'd0 || pipes !== 32'd2) begin
            fail($sformatf("%s: ERROR %08x and PIPES %08x after the write", what, errors, pipes));
          end
          ring.write_register(ADDR_ERROR, ERROR_ALL);
        end

        ring.idle(4);
        ring.expect_register(ADDR_STATUS, 32'd0, what);
        expect_signatures(signature_reported, what);
        halt_traffic();
      end
    end
    $display("note: busy on the first served read after %0d ring resets, PIPES write refused after %0d",
             busy_first, refused);
    if (busy_first == 0 || refused == 0) begin
      fail("no ring reset met an acknowledge still on its way");
    end

    run_job("rop_7");
  endtask

  // Output held back but for its last word
  // A word can still be taken on the edge after the sink is stopped, so the
  // sink stops two words before the end and lets one more through alone.
  task automatic hold_last_word(input string what);
    int total;
    int cycles;
    total  = job.cout_words[0] + job.cout_words[1];
    cycles = 0;
    while (compressed_receiver.total_received() < total - 2) begin
      @(negedge clk);
      cycles++;
      if (cycles > job_timeout_cycles()) begin
        fail($sformatf("%s: output incomplete", what));
        finish_run();
      end
    end
    compressed_receiver.set_ready(0);
    core_cycles(2);
    while (compressed_receiver.total_received() < total - 1 && cycles < job_timeout_cycles()) begin
      @(negedge clk);
      compressed_receiver.set_ready(100);
      @(negedge clk);
      compressed_receiver.set_ready(0);
      core_cycles(2);
      cycles += 4;
    end
    while (!cout_tvalid && cycles < job_timeout_cycles()) begin
      @(negedge clk);
      cycles++;
    end
    if (compressed_receiver.total_received() != total - 1 || !cout_tvalid) begin
      fail($sformatf("%s: %0d of %0d words out, not the last one held", what,
                     compressed_receiver.total_received(), total));
      finish_run();
    end
    core_cycles(8);
  endtask

  // Start in the stale-acknowledge cycle after a ring reset
  // A ring reset pulse starts on a falling ring edge, and the held last word
  // is taken on the third rising core edge after it. The acknowledge follows
  // the last word by two core cycles, so it rises 1.5 to 2.5 ns after the
  // first rising ring edge after the pulse. That is too late for the request
  // phase, and the acknowledge is still high when the reset lowers the
  // request two ring cycles after that edge, so it leaves the synchronizer on
  // the fifth ring edge, the first that the node serves. An acknowledge 6 ns
  // earlier or 7 ns later gives the same. Each case runs twice, with STATUS
  // read on that edge and the next, and with a start written on it.
  task automatic run_start_in_stale_ack();
    string       cases [4];
    ring_word_t  first;
    ring_word_t  second;
    logic [31:0] status;
    logic [31:0] errors;

    run_job("rop_5");
    cases = '{"rop_6", "narrow", "rop_7", "single1"};
    for (int round = 0; round < 8; round++) begin
      string what;
      bit    start;
      start = round % 2;
      what  = $sformatf("STATUS read in the stale acknowledge after %s", cases[round / 2]);
      if (start) begin
        what = $sformatf("start in the stale acknowledge after %s", cases[round / 2]);
      end
      prepare_job(cases[round / 2]);
      start_job();
      hold_last_word(what);

      // Ring reset and the last word
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      fork
        begin
          @(posedge clk);
          @(negedge clk);
          compressed_receiver.set_ready(100);
          @(negedge clk);
          compressed_receiver.set_ready(0);
        end
      join_none
      #2.0;
      ring_rst_n = 1'b1;
      signature_reported = '{32'd0, 32'd0};
      repeat (4) @(posedge ring_clk);

      // First served ring edge
      if (start) begin
        ring.write_register(ADDR_CONTROL, 32'd1);
        ring.read_register(ADDR_STATUS, status);
        ring.read_register(ADDR_ERROR, errors);
        if (status !== 32'd0) begin
          fail($sformatf("%s: STATUS reads %08x", what, status));
        end
        if (errors !== ERROR_WRITE_BUSY) begin
          fail($sformatf("%s: ERROR reads %08x, expected %08x", what, errors, ERROR_WRITE_BUSY));
        end
      end else begin
        @(negedge ring_clk);
        ring.read_next(ADDR_STATUS, first);
        ring.read_next(ADDR_STATUS, second);
        ring.release_bus();
        if (!first.valid || first.data !== 32'd1 || !second.valid || second.data !== 32'd0) begin
          fail($sformatf("%s: STATUS reads %08x and %08x on the first two served edges, expected 1 and 0",
                         what, first.data, second.data));
        end
        ring.expect_register(ADDR_ERROR, 32'd0, what);
      end

      if (!compressed_receiver.complete()) begin
        fail($sformatf("%s: output incomplete", what));
      end
      expect_signatures(signature_reported, what);
      ring.write_register(ADDR_ERROR, ERROR_ALL);
      ring.expect_register(ADDR_STATUS, 32'd0, what);
      halt_traffic();
      core_cycles(20);
    end

    run_job("rop_8");
  endtask

  // Last compressed words apart
  // Both pipes decode the same slice, so both streams ask for their last word
  // before the same slot. The source holds pipe 0's last word back until
  // span_tready has been low for some hundred cycles, then offers it and, a
  // given number of cycles later, pipe 1's. Each pipe then holds one word,
  // which that slot needs in both pipes, and the slot must be admitted, with
  // the whole output and done. The words reach the FIFOs one and three
  // cycles apart, and in the same cycle (the last case) as a control.
  task automatic run_last_words_apart();
    int gaps [3];
    gaps = '{1, 3, 0};
    run_job("rop_5");
    foreach (gaps[i]) begin
      string what;
      int    last [2];
      int    low_cycles;
      int    cycles;
      what = $sformatf("pipe 1's last word %0d cycles after pipe 0's", gaps[i]);
      load_case("twin");
      for (int pipe = 0; pipe < 2; pipe++) begin
        last[pipe] = -1;
        for (int index = compressed_driver.find_pipe_word(0, pipe); index >= 0;
             index = compressed_driver.find_pipe_word(index + 1, pipe)) begin
          last[pipe] = index;
        end
      end
      if (last[0] != job.cin_words - 2 || last[1] != job.cin_words - 1) begin
        fail($sformatf("case twin: last words at %0d and %0d of %0d", last[0], last[1], job.cin_words));
        finish_run();
      end
      compressed_driver.hold_before(0, last[0], 400);
      if (gaps[i] > 1) begin
        compressed_driver.hold_before(1, last[1], gaps[i] - 1);
      end
      configure();
      begin_traffic();
      start_job();

      // span_tready low before pipe 0's last word is taken
      low_cycles = 0;
      cycles     = 0;
      while (!(cin_tvalid && cin_tready && cin_tdest[2] == 1'b0 && cin_tlast)) begin
        @(posedge clk);
        low_cycles = span_tready ? 0 : low_cycles + 1;
        cycles++;
        if (cycles > job_timeout_cycles()) begin
          fail($sformatf("%s: pipe 0's last word never taken", what));
          finish_run();
        end
      end
      if (low_cycles < 200) begin
        fail($sformatf("%s: span_tready low for only %0d cycles before the last words", what, low_cycles));
      end

      wait_last_word(what);
      wait_until_idle(what);
      ring.expect_register(ADDR_ERROR, 32'd0, what);
      signature_reported = job.signature;
      expect_signatures(signature_reported, what);
      halt_traffic();
      core_cycles(20);
    end
    run_job("rop_8");
  endtask

  initial begin
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    failures   = 0;
    test       = "ack_with_core_reset";
    $timeformat(-9, 0, " ns", 0);
    void'($value$plusargs("test=%s", test));
    $display("test %s", test);

    reset_all();
    read_return.set_traffic(60);
    case (test)
      "ack_with_core_reset":  run_ack_with_core_reset();
      "core_reset_after_ack": run_core_reset_after_ack();
      "ring_reset_after_ack": run_ring_reset_after_ack();
      "start_in_stale_ack":   run_start_in_stale_ack();
      "last_words_apart":     run_last_words_apart();
      default:                fail($sformatf("unknown test %s", test));
    endcase
    core_cycles(20);
    finish_run();
  end

endmodule
