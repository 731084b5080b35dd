// Self-checking testbench of the one-pipe blit engine
module blit_engine_1p_tb;
  import bench_pkg::*;

  localparam real RING_HALF_PERIOD_NS = 2.5015;
  localparam real RING_PHASE_NS       = 0.37;
  localparam real WATCHDOG_NS         = 150000.0;

  // PIPES bit 2 reads 1 on this block whatever is written
  localparam logic [31:0] PIPES_ONE_PIPE = 32'h4;

  // Design ports
  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;
  logic         span_tvalid;
  logic         span_tready;
  logic [95:0]  span_tdata;
  logic [11:0]  span_tstrb;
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

  blit_engine_1p dut (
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

  // Span lanes
  // The cases hold two pipes' pixels in each beat. Either half can feed the
  // one pipe, so every two-pipe case gives two one-pipe jobs.
  logic [191:0] span_lanes;
  logic [23:0]  span_lane_strobes;
  bit           span_half;

  assign span_tdata = span_half ? span_lanes[191:96] : span_lanes[95:0];
  assign span_tstrb = span_half ? span_lane_strobes[23:12] : span_lane_strobes[11:0];

  span_source span_driver (
    .clk         (clk),
    .span_tvalid (span_tvalid),
    .span_tready (span_tready),
    .span_tdata  (span_lanes),
    .span_tstrb  (span_lane_strobes),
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
  real clk_period_ns;

  initial begin
    clk = 1'b0;
    clk_period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_HALF_PERIOD_NS) ring_clk = ~ring_clk;
  end

  // Core port rules
  // The reset pipeline delays the assertion by two edges and the release by
  // at least four, so the ports must be closed from the third edge of
  // rst_n low through the fourth edge after it rises.
  int  core_low_edges;
  int  core_high_edges;
  bit  job_expected;
  bit  core_ports_closed;
  bit  reset_seen;

  initial begin
    core_low_edges    = 0;
    core_high_edges   = 0;
    job_expected      = 1'b0;
    core_ports_closed = 1'b0;
    reset_seen        = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      core_high_edges = core_high_edges + 1;
      core_low_edges  = 0;
    end else begin
      core_low_edges  = core_low_edges + 1;
      core_high_edges = 0;
    end
    if (core_low_edges >= 3) begin
      core_ports_closed = 1'b1;
      reset_seen        = 1'b1;
    end else if (core_high_edges > 4) begin
      core_ports_closed = 1'b0;
    end

    if (core_ports_closed && (span_tready || cin_tready || cout_tvalid)) begin
      fail($sformatf("core in reset with span_tready %0d, cin_tready %0d, cout_tvalid %0d",
                     span_tready, cin_tready, cout_tvalid));
    end
    if (reset_seen && !job_expected && span_tvalid && span_tready) begin
      fail("span beat accepted with no job");
    end
    if (reset_seen && !job_expected && cin_tvalid && cin_tready) begin
      fail($sformatf("compressed word for pipe %0d accepted with no job", cin_tdest[2]));
    end
    if (reset_seen && !job_expected && cout_tvalid) begin
      fail("compressed word offered with no job");
    end
    if (reset_seen && cout_tvalid && cout_tdest[2]) begin
      fail("compressed word offered for pipe 1");
    end
  end

  // Run bookkeeping
  job_t        job;
  string       test;
  int          seed;
  logic [31:0] signature_reported [2];
  int          signature_early_reads;

  initial begin
    signature_reported    = '{32'd0, 32'd0};
    signature_early_reads = 0;
    span_half             = 1'b0;
  end

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic stop_if_failing();
    if (failures > MAX_FAILURES) begin
      finish_run();
    end
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // SIGNATURE1 has no pipe behind it and must read 0 at all times
  task automatic expect_signatures(input string what);
    ring.expect_register(ADDR_SIGNATURE0, signature_reported[0], what);
    ring.expect_register(ADDR_SIGNATURE1, 32'd0, what);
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
    for (int tries = 0; tries < 20; tries++) begin
      ring.read_register(ADDR_STATUS, status);
      if (!status[STATUS_CORE_RESET]) begin
        break;
      end
    end
    if (status !== 32'd0) begin
      fail($sformatf("STATUS reads %08x after reset", status));
    end
    ring.expect_register(ADDR_ERROR, 32'd0, "after reset");
    expect_signatures("after reset");
  endtask

  task automatic assert_core_reset();
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    compressed_receiver.ignore();
    span_driver.halt();
    compressed_driver.halt();
    core_cycles(3);
    job_expected = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    compressed_receiver.watch();
  endtask

  task automatic ring_reset_pulse(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    signature_reported = '{32'd0, 32'd0};
    ring.idle(cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Cases
  // A case folder holds a two-pipe job. Each pipe's part is a complete
  // one-pipe job: its own words in demand order, its half of every span beat
  // and its own output words, so the bench keeps one pipe's part and moves it
  // to pipe 0.
  logic [31:0] case_fields [0:8];
  logic [31:0] case_signatures [2];

  task automatic read_case(input string name);
    string path;
    string line;
    int    handle;
    int    count;
    path = case_file(name, "job.memh");
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing", path));
      finish_run();
    end
    $readmemh(path, case_fields);
    path = case_file(name, "signature.memh");
    handle = $fopen(path, "r");
    count = 0;
    while (handle != 0 && count < 2 && $fgets(line, handle) != 0) begin
      if (line.substr(0, 1) != "//" && $sscanf(line, "%h", case_signatures[count]) == 1) begin
        count++;
      end
    end
    if (handle != 0) begin
      $fclose(handle);
    end
    if (count != 2) begin
      fail($sformatf("case file %s holds %0d of 2 signatures", path, count));
      finish_run();
    end
    if (case_fields[6] > MAX_SPAN_BEATS || case_fields[5] > MAX_CIN_WORDS - 4
        || case_fields[7] > MAX_COUT_WORDS || case_fields[8] > MAX_COUT_WORDS) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      finish_run();
    end
  endtask

  task automatic load_case(input string name, input int pipe);
    logic [131:0] word;
    int           kept;
    int           words_per_pipe;

    read_case(name);
    if (!case_fields[0][pipe]) begin
      fail($sformatf("case %s has no job for pipe %0d", name, pipe));
      finish_run();
    end
    job.pipes         = 1;
    job.op            = case_fields[1];
    job.width         = case_fields[2];
    job.height        = case_fields[3];
    job.rows          = case_fields[4];
    job.span_beats    = case_fields[6];
    job.cout_words[0] = case_fields[7 + pipe];
    job.cout_words[1] = 0;
    job.signature[0]  = case_signatures[pipe];
    job.signature[1]  = 32'd0;

    // Span half
    span_driver.load(name, job.span_beats);
    span_half = pipe[0];

    // Input words of the chosen pipe, retagged for pipe 0
    compressed_driver.load(name, case_fields[5]);
    kept = 0;
    for (int i = 0; i < case_fields[5]; i++) begin
      word = compressed_driver.word_at(i);
      if (word[130] == pipe[0]) begin
        word[130] = 1'b0;
        compressed_driver.replace_word(kept, word);
        kept++;
      end
    end
    compressed_driver.word_count = kept;
    job.cin_words = kept;

    // Expected output of the chosen pipe, retagged for pipe 0
    if (pipe == 0) begin
      compressed_receiver.load(name, job.cout_words[0], 0);
    end else begin
      compressed_receiver.load(name, 0, job.cout_words[0]);
      for (int i = 0; i < job.cout_words[0]; i++) begin
        word = compressed_receiver.expected1[i];
        word[130] = 1'b0;
        compressed_receiver.expected0[i] = word;
      end
      compressed_receiver.expected_count[0] = job.cout_words[0];
      compressed_receiver.expected_count[1] = 0;
    end

    // Every tile column codes to W x H / 16 words
    words_per_pipe = job.width * job.height * 3 * job.rows / 16;
    if (kept != words_per_pipe || job.cout_words[0] != words_per_pipe) begin
      fail($sformatf("case %s pipe %0d has %0d input and %0d output words, expected %0d of each",
                     name, pipe, kept, job.cout_words[0], words_per_pipe));
      finish_run();
    end
  endtask

  // Traffic of a case as it stands, both pipes' words included, for starts
  // that must not take any of it
  task automatic load_offer(input string name);
    read_case(name);
    job.pipes         = case_fields[0];
    job.op            = case_fields[1];
    job.width         = case_fields[2];
    job.height        = case_fields[3];
    job.rows          = case_fields[4];
    job.cin_words     = case_fields[5];
    job.span_beats    = case_fields[6];
    job.cout_words    = '{0, 0};
    job.signature     = '{32'd0, 32'd0};
    span_driver.load(name, job.span_beats);
    compressed_driver.load(name, job.cin_words);
    compressed_receiver.load(name, 0, 0);
  endtask

  task automatic configure(input job_t setting);
    ring.write_register(ADDR_PIPES, setting.pipes);
    ring.write_register(ADDR_OP, setting.op);
    ring.write_register(ADDR_WIDTH, setting.width);
    ring.write_register(ADDR_HEIGHT, setting.height);
    ring.write_register(ADDR_ROWS, setting.rows);
  endtask

  task automatic begin_traffic(input int span_percent, input int cin_percent, input int ready_percent);
    compressed_receiver.set_ready(ready_percent);
    span_driver.begin_stream(span_percent);
    compressed_driver.begin_stream(cin_percent);
  endtask

  task automatic halt_traffic();
    span_driver.halt();
    compressed_driver.halt();
  endtask

  task automatic start_job();
    logic [31:0] status;
    job_expected = 1'b1;
    ring.write_register(ADDR_CONTROL, 32'd1);
    ring.read_register(ADDR_STATUS, status);
    if (!status[STATUS_BUSY] || status[STATUS_DONE]) begin
      fail($sformatf("STATUS reads %08x after an accepted start", status));
    end
  endtask

  // Start refused: nothing may be taken while the sources offer data
  task automatic expect_start_ignored(input logic [31:0] status_before, input string what);
    logic [31:0] status;
    job_expected = 1'b0;
    ring.write_register(ADDR_CONTROL, 32'd1);
    ring.read_register(ADDR_STATUS, status);
    if (status !== status_before) begin
      fail($sformatf("%s: STATUS reads %08x after an ignored start, expected %08x", what, status, status_before));
    end
  endtask

  // A start, then reads of ERROR and STATUS in the two ring cycles after it
  task automatic start_and_read(output logic [31:0] status, output logic [31:0] errors, input string what);
    ring_word_t response;
    ring.transfer(CMD_WRITE, 4'd0, ADDR_CONTROL, 32'd1, response);
    if (!response.valid) begin
      fail($sformatf("%s: no response to the start", what));
    end
    ring.read_next(ADDR_ERROR, response);
    errors = response.data;
    ring.read_next(ADDR_STATUS, response);
    status = response.data;
    ring.release_bus();
  endtask

  function automatic int job_timeout_cycles();
    return 8 * job.span_beats + 4 * job.cin_words + 4000;
  endfunction

  task automatic wait_until_idle(input string what);
    logic [31:0] status;
    longint      limit;
    limit = longint'($time) + longint'(job_timeout_cycles() * clk_period_ns);
    status = 32'd1;
    while (status[STATUS_BUSY]) begin
      ring.idle(4);
      ring.read_register(ADDR_STATUS, status);
      stop_if_failing();
      if ($time > limit) begin
        fail($sformatf("%s: job still busy, span %0d of %0d, cin %0d of %0d, cout %0d of %0d", what,
                       span_driver.accepted, job.span_beats, compressed_driver.accepted,
                       compressed_driver.word_count, compressed_receiver.received[0], job.cout_words[0]));
        finish_run();
      end
    end
    if (status !== 32'd2) begin
      fail($sformatf("%s: STATUS reads %08x at the end of the job", what, status));
    end
  endtask

  // Job end watched with a read on every ring cycle
  // STATUS is read on every other cycle and the two signatures in turn
  // between, so the signature read just before the first read of done falls
  // in the cycle before done rises or in the first cycle after it. While busy
  // SIGNATURE0 reads the last reported value or this job's, and never goes
  // back once it has changed. SIGNATURE1 reads 0 throughout.
  task automatic watch_job_end(input string what);
    ring_word_t  response;
    logic [31:0] previous;
    logic [31:0] last_value;
    bit          changed;
    bit          done_seen;
    int          last_pipe;
    int          pipe;
    int          reads_after;
    longint      slot;
    longint      limit;

    limit       = longint'($time) + longint'(job_timeout_cycles() * clk_period_ns);
    previous    = signature_reported[0];
    changed     = 1'b0;
    done_seen   = 1'b0;
    last_pipe   = -1;
    last_value  = '0;
    reads_after = 0;
    slot        = 0;
    ring.idle(1);
    while (reads_after < 4) begin
      if (slot % 2 == 0) begin
        ring.read_next(ADDR_STATUS, response);
        if (!response.valid) begin
          fail($sformatf("%s: no response to a read of STATUS", what));
        end else if (!done_seen && !response.data[STATUS_BUSY]) begin
          done_seen = 1'b1;
          if (response.data !== 32'd2) begin
            fail($sformatf("%s: STATUS reads %08x at the end of the job", what, response.data));
          end
          if (last_pipe == 0 && last_value !== job.signature[0]) begin
            fail($sformatf("%s: SIGNATURE0 reads %08x one ring cycle before done is read, expected %08x",
                           what, last_value, job.signature[0]));
          end
        end else if (!done_seen && last_pipe == 0 && job.signature[0] !== previous
                     && last_value === job.signature[0]) begin
          signature_early_reads++;
        end
      end else begin
        pipe = (slot % 4 == 1) ? 0 : 1;
        ring.read_next((pipe == 0) ? ADDR_SIGNATURE0 : ADDR_SIGNATURE1, response);
        if (!response.valid) begin
          fail($sformatf("%s: no response to a read of SIGNATURE%0d", what, pipe));
        end else if (pipe == 1) begin
          if (response.data !== 32'd0) begin
            fail($sformatf("%s: SIGNATURE1 reads %08x", what, response.data));
          end
          if (done_seen) begin
            reads_after++;
          end
        end else if (done_seen) begin
          reads_after++;
          if (response.data !== job.signature[0]) begin
            fail($sformatf("%s: SIGNATURE0 reads %08x after done, expected %08x",
                           what, response.data, job.signature[0]));
          end
        end else if (response.data === job.signature[0]) begin
          changed = 1'b1;
        end else if (response.data !== previous || changed) begin
          fail($sformatf("%s: SIGNATURE0 reads %08x while busy, expected %08x or %08x",
                         what, response.data, previous, job.signature[0]));
        end
        last_pipe  = pipe;
        last_value = response.data;
      end
      slot++;
      if (slot % 64 == 0) begin
        stop_if_failing();
      end
      if ($time > limit) begin
        fail($sformatf("%s: job still busy, cout %0d of %0d", what,
                       compressed_receiver.received[0], job.cout_words[0]));
        finish_run();
      end
    end
    ring.release_bus();
  endtask

  task automatic wait_for_output(input string what);
    longint limit;
    limit = longint'($time) + longint'(job_timeout_cycles() * clk_period_ns);
    while (!compressed_receiver.complete()) begin
      core_cycles(50);
      stop_if_failing();
      if ($time > limit) begin
        fail($sformatf("%s: output incomplete, span %0d of %0d, cin %0d of %0d, cout %0d of %0d", what,
                       span_driver.accepted, job.span_beats, compressed_driver.accepted,
                       compressed_driver.word_count, compressed_receiver.received[0], job.cout_words[0]));
        finish_run();
      end
    end
  endtask

  // A job withdrawn by a ring reset is not reported, so its signature is not taken
  task automatic check_job_end(input string what, input logic [31:0] errors, input bit reported = 1'b1);
    if (!compressed_receiver.complete()) begin
      fail($sformatf("%s: job reported complete after %0d of %0d words", what,
                     compressed_receiver.received[0], job.cout_words[0]));
    end
    if (span_driver.accepted != job.span_beats) begin
      fail($sformatf("%s: %0d span beats taken, expected %0d", what, span_driver.accepted, job.span_beats));
    end
    if (compressed_driver.accepted != compressed_driver.word_count) begin
      fail($sformatf("%s: %0d compressed words taken, expected %0d", what,
                     compressed_driver.accepted, compressed_driver.word_count));
    end
    ring.expect_register(ADDR_ERROR, errors, what);
    if (reported) begin
      signature_reported = job.signature;
    end
    expect_signatures(what);
    job_expected = 1'b0;
    halt_traffic();
  endtask

  task automatic run_loaded(input string what, input int span_percent, input int cin_percent, input int ready_percent);
    configure(job);
    begin_traffic(span_percent, cin_percent, ready_percent);
    start_job();
    watch_job_end(what);
    check_job_end(what, 32'd0);
  endtask

  task automatic run_case(input string name, input int pipe, input int span_percent, input int cin_percent,
                          input int ready_percent);
    load_case(name, pipe);
    run_loaded($sformatf("%s pipe %0d", name, pipe), span_percent, cin_percent, ready_percent);
  endtask

  // CRC-32 of the expected output words, folded as SIGNATURE0 folds them
  function automatic logic [31:0] expected_signature(input int count);
    logic [31:0]  crc;
    logic [127:0] data;
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < count; index++) begin
      data = compressed_receiver.expected0[index][127:0];
      for (int i = 0; i < 128; i++) begin
        crc = (crc[0] ^ data[i]) ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  // Tile rows repeated
  // Every tile row starts with empty buffer models and no bits held, so the
  // streams of a loaded job repeated k times are those of the same rows
  // coded k times over, a job of k x R rows.
  task automatic repeat_rows(input int copies);
    int beats;
    int words;
    int outputs;
    beats   = job.span_beats;
    words   = job.cin_words;
    outputs = job.cout_words[0];
    if (expected_signature(outputs) !== job.signature[0]) begin
      fail($sformatf("the bench's CRC of the expected words is %08x, the case gives %08x",
                     expected_signature(outputs), job.signature[0]));
    end
    if (beats * copies > MAX_SPAN_BEATS || words * copies > MAX_CIN_WORDS - 4 || outputs * copies > MAX_COUT_WORDS
        || job.rows * copies > 4095) begin
      fail($sformatf("%0d copies of the job are more than the bench holds", copies));
      finish_run();
    end
    for (int i = beats; i < beats * copies; i++) begin
      span_driver.beats[i] = span_driver.beats[i % beats];
    end
    span_driver.beat_count = beats * copies;
    for (int i = words; i < words * copies; i++) begin
      compressed_driver.replace_word(i, compressed_driver.word_at(i % words));
    end
    compressed_driver.word_count = words * copies;
    for (int i = outputs; i < outputs * copies; i++) begin
      compressed_receiver.expected0[i] = compressed_receiver.expected0[i % outputs];
    end
    compressed_receiver.expected_count[0] = outputs * copies;
    job.rows          = job.rows * copies;
    job.span_beats    = beats * copies;
    job.cin_words     = words * copies;
    job.cout_words[0] = outputs * copies;
    job.signature[0]  = expected_signature(job.cout_words[0]);
  endtask

  task automatic wait_core_out_of_reset(input string what);
    logic [31:0] status;
    status = 32'h4;
    for (int tries = 0; tries < 40 && status[STATUS_CORE_RESET]; tries++) begin
      ring.read_register(ADDR_STATUS, status);
    end
    if (status[STATUS_CORE_RESET]) begin
      fail($sformatf("%s: the ring still sees the core in reset", what));
    end
  endtask

  // Load runs
  // Each prints the window of its admitted span beats, from which the power
  // runs take their activity.
  task automatic run_workload();
    longint cycles;
    longint pixels;
    read_return.set_traffic(100);
    load_case("workload", 0);
    if (job.width != 128 || job.op != 32'h10) begin
      fail($sformatf("the workload case is W = %0d, OP %02x, expected a blend at W = 128", job.width, job.op));
    end
    configure(job);
    begin_traffic(100, 100, 100);
    start_job();
    wait_until_idle("workload");
    check_job_end("workload", 32'd0);

    // Steady-state rate over the admitted span beats
    cycles = span_driver.last_accept_cycle - span_driver.first_accept_cycle + 1;
    pixels = job_pixels(job);
    $display("FIGURE px_per_kcycle %0d", (pixels * 1000) / cycles);
    $display("FIGURE load_start_ns %0d", longint'(span_driver.first_accept_cycle * clk_period_ns));
    $display("FIGURE load_end_ns %0d", longint'(span_driver.last_accept_cycle * clk_period_ns));
  endtask

  task automatic run_partial();
    read_return.set_traffic(100);
    run_case("partial", 0, 100, 100, 100);
    $display("FIGURE partial_start_ns %0d", longint'(span_driver.first_accept_cycle * clk_period_ns));
    $display("FIGURE partial_end_ns %0d", longint'(span_driver.last_accept_cycle * clk_period_ns));
  endtask

  task automatic run_idle();
    read_return.set_traffic(0);
    load_case("rop_0", 0);
    begin_traffic(100, 100, 100);
    core_cycles(100);
    $display("FIGURE idle_start_ns %0d", longint'($time));
    core_cycles(3000);
    $display("FIGURE idle_end_ns %0d", longint'($time));
    ring.expect_register(ADDR_STATUS, 32'd0, "idle");
    ring.expect_register(ADDR_ERROR, 32'd0, "idle");
    halt_traffic();
    if (span_driver.accepted != 0 || compressed_driver.accepted != 0) begin
      fail($sformatf("idle: %0d span beats and %0d compressed words taken with no job",
                     span_driver.accepted, compressed_driver.accepted));
    end
  endtask

  // Raster ops and the blend, on both halves of the cases
  task automatic run_rops();
    for (int op = 0; op < 16; op++) begin
      run_case($sformatf("rop_%0d", op), op % 2, 100, 100, 100);
    end
    for (int op = 0; op < 16; op++) begin
      run_case($sformatf("rop_%0d", op), 1 - op % 2, 100, 100, 100);
    end
    run_case("narrow", 1, 100, 100, 100);
    note($sformatf("%0d reads of a job's own signature with busy still high", signature_early_reads));
    if (signature_early_reads == 0) begin
      fail("no signature read showed the job's value before done");
    end
  endtask

  task automatic run_narrow();
    run_case("narrow", 0, 100, 100, 100);
    run_case("odd", 0, 100, 100, 100);
    run_case("odd", 1, 100, 100, 100);
    run_case("single1", 1, 100, 100, 100);
    run_case("rop_3", 0, 100, 100, 100);
    run_case("narrow", 1, 100, 100, 100);
  endtask

  task automatic run_stress();
    run_case("stress", 0, 100, 100, 100);
    run_case("stress", 1, 100, 100, 100);
    run_case("drift", 0, 100, 100, 100);
    run_case("drift", 1, 100, 100, 100);

    // Rows counted past 128
    load_case("stress", 0);
    repeat_rows(33);
    run_loaded("stress pipe 0 over 132 rows", 100, 100, 100);
  endtask

  // Random stalls on every port, and each input stream held back in turn
  task automatic run_stalls();
    string cases [4] = '{"narrow", "odd", "stress", "single1"};
    int    index;

    run_case("narrow", 0, 60, 70, 50);
    run_case("odd", 1, 75, 50, 40);
    run_case("drift", 0, 90, 90, 30);
    run_case("single1", 1, 100, 100, 20);
    run_case("stress", 1, 50, 50, 50);
    for (int round = 0; round < 4; round++) begin
      string name;
      name = cases[$urandom_range(3)];
      run_case(name, (name == "single1") ? 1 : $urandom_range(1), $urandom_range(30, 100),
               $urandom_range(30, 100), $urandom_range(15, 100));
    end

    // Input words held back, and the span stream paused for a while
    load_case("drift", 1);
    index = job.cin_words / 4;
    compressed_driver.hold_before(0, index, 400);
    compressed_driver.hold_before(1, job.cin_words / 2, 150);
    compressed_driver.hold_before(2, 3 * job.cin_words / 4, 600);
    configure(job);
    begin_traffic(100, 100, 100);
    start_job();
    while (span_driver.accepted < job.span_beats / 3) begin
      core_cycles(10);
    end
    span_driver.valid_percent = 0;
    core_cycles(500);
    span_driver.valid_percent = 100;
    wait_until_idle("drift with held words");
    check_job_end("drift with held words", 32'd0);
  endtask

  // PIPES bit 1 names a pipe this block does not have
  task automatic refused_absent_pipe(input logic [31:0] pipes, input string offer_name, input bit done_before);
    logic [31:0] status;
    logic [31:0] errors;
    job_t        absent;
    string       what;

    what = $sformatf("start with PIPES %02b", pipes[1:0]);
    load_offer(offer_name);
    absent = job;
    absent.pipes = pipes;
    configure(absent);
    ring.expect_register(ADDR_PIPES, pipes | PIPES_ONE_PIPE, {what, ": PIPES"});
    ring.expect_register(ADDR_STATUS, done_before ? 32'd2 : 32'd0, {what, ": STATUS before the start"});
    begin_traffic(100, 100, 100);
    core_cycles(20);
    job_expected = 1'b0;
    start_and_read(status, errors, what);
    if (status !== 32'd0 || errors !== ERROR_GEOMETRY) begin
      fail($sformatf("%s: STATUS %08x and ERROR %08x after the start, expected 00000000 and %08x",
                     what, status, errors, ERROR_GEOMETRY));
    end
    core_cycles(600);
    ring.expect_register(ADDR_STATUS, 32'd0, what);
    ring.expect_register(ADDR_ERROR, ERROR_GEOMETRY, what);
    expect_signatures(what);
    if (span_driver.accepted != 0 || compressed_driver.accepted != 0) begin
      fail($sformatf("%s: %0d span beats and %0d compressed words taken", what,
                     span_driver.accepted, compressed_driver.accepted));
    end

    // Refused again while the geometry error stands
    expect_start_ignored(32'd0, {what, " and the geometry error set"});
    ring.expect_register(ADDR_ERROR, ERROR_GEOMETRY | ERROR_START_REFUSED, {what, " and the geometry error set"});
    ring.write_register(ADDR_ERROR, ERROR_GEOMETRY | ERROR_START_REFUSED);
    ring.expect_register(ADDR_ERROR, 32'd0, {what, ": errors cleared"});
    halt_traffic();
    if (span_driver.accepted != 0 || compressed_driver.accepted != 0) begin
      fail($sformatf("%s: %0d span beats and %0d compressed words taken", what,
                     span_driver.accepted, compressed_driver.accepted));
    end
  endtask

  task automatic run_absent_pipe();
    logic [31:0] status;
    logic [31:0] errors;
    job_t        absent;

    // Pipe 1 alone, its words offered with pipe 1 tags
    run_case("rop_1", 0, 100, 100, 100);
    refused_absent_pipe(32'h2, "single1", 1'b1);
    run_case("single1", 1, 100, 100, 100);

    // Both pipes, the words of both offered in port order
    refused_absent_pipe(32'h3, "narrow", 1'b1);
    run_case("narrow", 0, 100, 100, 100);

    // Refused again with done already cleared
    refused_absent_pipe(32'h2, "stress", 1'b1);
    refused_absent_pipe(32'h3, "rop_8", 1'b0);

    // No pipe at all
    refused_absent_pipe(32'h0, "rop_9", 1'b0);

    // The geometry check comes before the core-reset check
    load_offer("rop_10");
    absent = job;
    absent.pipes = 2;
    configure(absent);
    assert_core_reset();
    begin_traffic(100, 100, 100);
    ring.idle(8);
    ring.expect_register(ADDR_STATUS, 32'h4, "core reset before a start with PIPES 10");
    start_and_read(status, errors, "start with PIPES 10 in a core reset");
    if (status !== 32'h4 || errors !== ERROR_GEOMETRY) begin
      fail($sformatf("start with PIPES 10 in a core reset: STATUS %08x and ERROR %08x, expected 00000004 and %08x",
                     status, errors, ERROR_GEOMETRY));
    end
    ring.write_register(ADDR_ERROR, ERROR_ALL);
    release_core_reset();
    wait_core_out_of_reset("start with PIPES 10 in a core reset");
    core_cycles(200);
    halt_traffic();
    if (span_driver.accepted != 0 || compressed_driver.accepted != 0) begin
      fail("start with PIPES 10 in a core reset: data taken");
    end
    ring.expect_register(ADDR_ERROR, 32'd0, "after a start with PIPES 10 in a core reset");

    // PIPES written with bit 1 while busy is refused like any write while busy
    load_case("drift", 0);
    configure(job);
    start_job();
    ring.write_register(ADDR_PIPES, 32'h3);
    ring.expect_register(ADDR_PIPES, PIPES_ONE_PIPE | 32'h1, "PIPES written while busy");
    ring.expect_register(ADDR_ERROR, ERROR_WRITE_BUSY, "PIPES written while busy");
    begin_traffic(100, 100, 100);
    wait_until_idle("drift after PIPES written while busy");
    check_job_end("drift after PIPES written while busy", ERROR_WRITE_BUSY);
    ring.write_register(ADDR_ERROR, ERROR_WRITE_BUSY);

    // A good job after all of them
    run_case("rop_13", 1, 100, 100, 100);
  endtask

  // ID and the pipe-count bit
  task automatic expect_pipes(input logic [31:0] enables, input string what);
    ring.expect_register(ADDR_PIPES, (enables & 32'h3) | PIPES_ONE_PIPE, what);
  endtask

  task automatic expect_id(input string what);
    logic [31:0] value;
    ring.read_register(ADDR_ID, value);
    if (value !== ID_VALUE || value[31:8] !== 24'h424C54 || value[7:0] !== 8'h02) begin
      fail($sformatf("%s: ID reads %08x, expected %08x", what, value, ID_VALUE));
    end
  endtask

  task automatic run_id();
    logic [31:0] pattern;
    ring_word_t  response;

    expect_id("after reset");
    expect_pipes(32'h0, "PIPES after reset");
    ring.write_register(ADDR_ID, 32'h0);
    expect_id("ID after a write of 0");
    ring.write_register(ADDR_ID, 32'hFFFF_FFFF);
    expect_id("ID after a write of all ones");

    // Bit 2 reads 1 whatever is written, and bits 1:0 read back as written
    for (int round = 0; round < 24; round++) begin
      case (round)
        0:       pattern = 32'h0;
        1:       pattern = 32'hFFFF_FFFF;
        2:       pattern = 32'hFFFF_FFFB;
        3:       pattern = 32'h4;
        4:       pattern = 32'h1;
        5:       pattern = 32'h2;
        6:       pattern = 32'h3;
        7:       pattern = 32'h5;
        default: pattern = $urandom();
      endcase
      ring.write_register(ADDR_PIPES, pattern);
      expect_pipes(pattern, $sformatf("PIPES after a write of %08x", pattern));
    end
    ring.expect_register(ADDR_ERROR, 32'd0, "after PIPES writes");

    // SIGNATURE1 after jobs
    run_case("rop_7", 1, 100, 100, 100);
    if (job.signature[0] === 32'd0) begin
      fail("rop_7 has a zero signature for pipe 1");
    end
    expect_pipes(32'h1, "PIPES after a job");
    run_case("rop_11", 0, 100, 100, 100);
    ring.write_register(ADDR_SIGNATURE1, 32'hFFFF_FFFF);
    expect_signatures("SIGNATURE1 after a write");

    // Core reset alone
    assert_core_reset();
    ring.idle(8);
    expect_pipes(32'h1, "PIPES in a core reset");
    expect_id("ID in a core reset");
    expect_signatures("in a core reset");
    release_core_reset();
    wait_core_out_of_reset("ID run");
    expect_signatures("after a core reset");

    // Ring reset alone, ID and PIPES from its first served cycle
    ring_reset_pulse(4);
    for (int tries = 0; tries < 8; tries++) begin
      ring.read_next(ADDR_PIPES, response);
      if (response.valid) begin
        break;
      end
    end
    ring.release_bus();
    if (!response.valid || response.data !== PIPES_ONE_PIPE) begin
      fail($sformatf("PIPES reads %08x, valid %0d, in the first ring cycle after a ring reset",
                     response.data, response.valid));
    end
    expect_id("after a ring reset");
    expect_signatures("after a ring reset");
    run_case("single1", 1, 100, 100, 100);
  endtask

  task automatic run_ring();
    logic [31:0] pattern;
    logic [31:0] masks [ADDR_PIPES:ADDR_ROWS];
    logic [31:0] expected;
    ring_word_t  response;
    job_t        illegal;

    masks[ADDR_PIPES]  = 32'h3;
    masks[ADDR_OP]     = 32'h1F;
    masks[ADDR_WIDTH]  = 32'hFF;
    masks[ADDR_HEIGHT] = 32'hFF;
    masks[ADDR_ROWS]   = 32'hFFF;

    // Forwarding with this node in reset
    read_return.set_traffic(50);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    core_cycles(40);
    compressed_receiver.watch();
    rst_n = 1'b1;
    ring.idle(4);
    for (int i = 0; i < 64; i++) begin
      ring.transfer(2'($urandom_range(3)), 4'($urandom_range(15)), 8'($urandom_range(255)), $urandom(), response);
    end
    for (int cmd = 0; cmd < 4; cmd++) begin
      ring.transfer(2'(cmd), 4'd0, ADDR_PIPES, 32'h3, response);
      ring.transfer(2'(cmd), 4'd0, ADDR_CONTROL, 32'h1, response);
      ring.transfer(2'(cmd), 4'd1, ADDR_ID, 32'h0, response);
    end
    if (ring.served_words != 0) begin
      fail($sformatf("%0d words served with the ring in reset", ring.served_words));
    end
    if (ring.dropped_words == 0) begin
      fail("no word for this node was dropped in the ring reset");
    end

    // Registers after the ring reset, from its first cycle on
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    for (int tries = 0; tries < 8; tries++) begin
      ring.transfer(CMD_READ, 4'd0, ADDR_ID, 32'd0, response);
      if (response.valid) begin
        note($sformatf("ring node serves again from its ring cycle %0d after the reset", tries + 1));
        break;
      end
    end
    if (!response.valid || response.data !== ID_VALUE) begin
      fail($sformatf("ID reads %08x, valid %0d, after the ring reset", response.data, response.valid));
    end
    for (int addr = ADDR_STATUS; addr <= ADDR_LAST; addr++) begin
      ring.expect_register(8'(addr), (addr == ADDR_PIPES) ? PIPES_ONE_PIPE : 32'd0, "after the ring reset");
    end

    // Forwarding out of reset
    for (int i = 0; i < 64; i++) begin
      ring.transfer(2'($urandom_range(3)), 4'($urandom_range(1, 15)), 8'($urandom_range(255)), $urandom(), response);
    end
    ring.transfer(CMD_NONE, 4'd0, ADDR_PIPES, 32'h3, response);
    ring.transfer(CMD_RESPONSE, 4'd0, ADDR_PIPES, 32'h3, response);
    expect_pipes(32'd0, "after words passing with hop 0");

    // Read and write registers
    ring.write_register(ADDR_ID, 32'hFFFF_FFFF);
    ring.expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    ring.write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    ring.expect_register(ADDR_STATUS, 32'd0, "STATUS after a write");
    for (int round = 0; round < 4; round++) begin
      for (int addr = ADDR_PIPES; addr <= ADDR_ROWS; addr++) begin
        pattern = (round == 0) ? 32'hFFFF_FFFF : $urandom();
        expected = pattern & masks[addr];
        if (addr == ADDR_PIPES) begin
          expected = expected | PIPES_ONE_PIPE;
        end
        ring.write_register(8'(addr), pattern);
        ring.expect_register(8'(addr), expected, "read back");
      end
    end
    for (int addr = ADDR_LAST + 1; addr < 256; addr++) begin
      ring.write_register(8'(addr), 32'hFFFF_FFFF);
      ring.expect_register(8'(addr), 32'd0, "unused address");
    end
    ring.expect_register(ADDR_ERROR, 32'd0, "after register writes");

    // Illegal geometries on pipe 0
    for (int shape = 0; shape < 8; shape++) begin
      illegal = '{pipes: 1, op: 0, width: 24, height: 4, rows: 1, cin_words: 0, span_beats: 0, cout_words: '{0, 0},
                 signature: '{32'd0, 32'd0}};
      case (shape)
        0: illegal.width  = 23;
        1: illegal.width  = 129;
        2: illegal.height = 0;
        3: illegal.height = 2;
        4: illegal.height = 3;
        5: illegal.rows   = 0;
        6: illegal.width  = 255;
        default: begin
          illegal.width  = 25;
          illegal.height = 8;
        end
      endcase
      configure(illegal);
      expect_start_ignored(32'd0, $sformatf("geometry %0d x %0d x %0d", illegal.width, illegal.height, illegal.rows));
      ring.expect_register(ADDR_ERROR, ERROR_GEOMETRY, "geometry error");
      ring.write_register(ADDR_ERROR, ERROR_GEOMETRY);
      ring.expect_register(ADDR_ERROR, 32'd0, "geometry error cleared");
    end

    // Writes while busy, before the data arrives
    load_case("rop_12", 0);
    configure(job);
    start_job();
    ring.write_register(ADDR_OP, 32'h5);
    ring.expect_register(ADDR_ERROR, ERROR_WRITE_BUSY, "OP written while busy");
    ring.expect_register(ADDR_OP, job.op, "OP kept while busy");
    for (int addr = ADDR_PIPES; addr <= ADDR_ROWS; addr++) begin
      ring.write_register(8'(addr), 32'h0);
    end
    ring.write_register(ADDR_CONTROL, 32'd1);
    ring.expect_register(ADDR_STATUS, 32'd1, "second start while busy");
    configure(job);
    ring.write_register(ADDR_ERROR, ERROR_ALL & ~ERROR_WRITE_BUSY);
    ring.expect_register(ADDR_ERROR, ERROR_WRITE_BUSY, "other error bits cleared");
    ring.write_register(ADDR_ERROR, 32'd0);
    ring.expect_register(ADDR_ERROR, ERROR_WRITE_BUSY, "zero written to ERROR");
    ring.write_register(ADDR_ERROR, ERROR_WRITE_BUSY);
    ring.expect_register(ADDR_ERROR, 32'd0, "write-while-busy error cleared");
    expect_pipes(job.pipes, "PIPES kept while busy");
    ring.expect_register(ADDR_WIDTH, job.width, "WIDTH kept while busy");
    ring.expect_register(ADDR_HEIGHT, job.height, "HEIGHT kept while busy");
    ring.expect_register(ADDR_ROWS, job.rows, "ROWS kept while busy");
    begin_traffic(100, 100, 100);
    wait_until_idle("rop_12 after writes while busy");
    check_job_end("rop_12 after writes while busy", 32'd0);

    // Done cleared by the next accepted start
    run_case("rop_9", 1, 100, 100, 100);

    // Signatures are read-only
    ring.write_register(ADDR_SIGNATURE0, 32'hFFFF_FFFF);
    ring.write_register(ADDR_SIGNATURE1, 32'hFFFF_FFFF);
    expect_signatures("signatures after writes");
    ring.expect_register(ADDR_ERROR, 32'd0, "signatures after writes");
  endtask

  // Start rules
  // A start that finds the block idle clears done whether it is accepted or
  // not, and one refused for a set error bit sets the start-refused error.
  task automatic run_start_rules();
    ring_word_t  response;
    logic [31:0] status;
    logic [31:0] errors;
    logic [31:0] value;
    job_t        illegal;
    int          tries;

    // Refused start after a completed job
    run_case("rop_1", 1, 100, 100, 100);
    illegal = job;
    illegal.width = 23;
    configure(illegal);
    expect_start_ignored(32'd0, "illegal geometry after a completed job");
    ring.expect_register(ADDR_ERROR, ERROR_GEOMETRY, "illegal geometry after a completed job");

    // Start refused for a set error bit
    load_case("rop_2", 0);
    configure(job);
    begin_traffic(100, 100, 100);
    job_expected = 1'b0;
    start_and_read(status, errors, "start with the geometry error set");
    if (status !== 32'd0 || errors !== (ERROR_GEOMETRY | ERROR_START_REFUSED)) begin
      fail($sformatf("start with the geometry error set: STATUS %08x and ERROR %08x in the next reads, expected 00000000 and %08x",
                     status, errors, ERROR_GEOMETRY | ERROR_START_REFUSED));
    end

    // A clear with the mask of release 1.3 leaves bit 5, which still refuses starts
    ring.write_register(ADDR_ERROR, 32'h1F);
    ring.expect_register(ADDR_ERROR, ERROR_START_REFUSED, "ERROR after a write of 0x1F");
    expect_start_ignored(32'd0, "start with the start-refused error set");
    ring.expect_register(ADDR_ERROR, ERROR_START_REFUSED, "start with the start-refused error set");
    configure(illegal);
    expect_start_ignored(32'd0, "illegal geometry with the start-refused error set");
    ring.expect_register(ADDR_ERROR, ERROR_START_REFUSED, "illegal geometry with the start-refused error set");
    ring.write_register(ADDR_ERROR, ERROR_START_REFUSED);
    ring.expect_register(ADDR_ERROR, 32'd0, "start-refused error cleared");
    configure(job);
    start_job();
    watch_job_end("rop_2 after the start-refused error");
    check_job_end("rop_2 after the start-refused error", 32'd0);

    // ERROR written back as read
    configure(illegal);
    expect_start_ignored(32'd0, "illegal geometry");
    expect_start_ignored(32'd0, "start with the geometry error set");
    ring.read_register(ADDR_ERROR, value);
    if (value !== (ERROR_GEOMETRY | ERROR_START_REFUSED)) begin
      fail($sformatf("ERROR reads %08x after two refused starts, expected %08x", value, ERROR_GEOMETRY | ERROR_START_REFUSED));
    end
    ring.write_register(ADDR_ERROR, value);
    ring.expect_register(ADDR_ERROR, 32'd0, "ERROR written back as read");

    // Starts while a job runs
    load_case("odd", 0);
    configure(job);
    begin_traffic(100, 100, 30);
    start_job();
    ring.write_register(ADDR_CONTROL, 32'd1);
    ring.write_register(ADDR_CONTROL, 32'd1);
    ring.expect_register(ADDR_ERROR, ERROR_WRITE_BUSY, "two starts while busy");
    ring.expect_register(ADDR_STATUS, 32'd1, "two starts while busy");
    wait_until_idle("odd after two starts while busy");
    check_job_end("odd after two starts while busy", ERROR_WRITE_BUSY);
    ring.write_register(ADDR_ERROR, ERROR_WRITE_BUSY);

    // Start on the ring edge on which done rises
    // The signature loads on the edge on which the ring sees the acknowledge,
    // and done rises three ring edges later. SIGNATURE0 is read on every
    // cycle until it changes, a read of it follows, and the start lands on
    // the edge after that. Only a start on the done edge leaves STATUS = done
    // in the next cycle.
    load_case("rop_6", 0);
    if (job.signature[0] === signature_reported[0]) begin
      fail("rop_6 has the SIGNATURE0 of the job before it");
    end
    configure(job);
    begin_traffic(100, 100, 100);
    start_job();
    tries = 0;
    response.data = signature_reported[0];
    while (response.data !== job.signature[0] && tries < job_timeout_cycles() / 5) begin
      ring.read_next(ADDR_SIGNATURE0, response);
      tries++;
    end
    ring.transfer(CMD_WRITE, 4'd0, ADDR_CONTROL, 32'd1, response);
    ring.read_next(ADDR_STATUS, response);
    ring.release_bus();
    if (response.data !== 32'd2) begin
      fail($sformatf("start on the edge on which done rises: STATUS reads %08x in the next cycle, expected 00000002",
                     response.data));
    end
    check_job_end("rop_6 with a start as done rises", ERROR_WRITE_BUSY);
    ring.expect_register(ADDR_STATUS, 32'd2, "done kept after a start as done rises");
    ring.write_register(ADDR_ERROR, ERROR_WRITE_BUSY);
  endtask

  task automatic run_resets();
    logic [31:0] status;
    int          tries;
    ring_word_t  response;

    // A completed job, whose signature the resets below must keep or clear
    run_case("rop_5", 0, 100, 100, 100);

    // Core reset alone in mid-traffic, output stalled in part
    load_case("drift", 1);
    configure(job);
    begin_traffic(100, 100, 40);
    start_job();
    while (compressed_receiver.total_received() < job.cout_words[0] / 3) begin
      core_cycles(20);
    end
    assert_core_reset();
    ring.idle(8);
    ring.read_register(ADDR_STATUS, status);
    if (status !== 32'h4) begin
      fail($sformatf("STATUS reads %08x in a core reset during a job", status));
    end
    ring.expect_register(ADDR_ERROR, ERROR_START_RESET, "core reset during a job");
    expect_signatures("core reset during a job");
    expect_pipes(32'h1, "core reset during a job");

    // Start refused in reset
    ring.write_register(ADDR_ERROR, ERROR_ALL);
    expect_start_ignored(32'h4, "start in a core reset");
    ring.expect_register(ADDR_ERROR, ERROR_START_RESET, "start in a core reset");

    // First cycle after the core reset: a ring read, and data offered
    load_case("narrow", 0);
    configure(job);
    @(negedge ring_clk);
    #(RING_HALF_PERIOD_NS - 0.6);
    release_core_reset();
    begin_traffic(100, 100, 100);
    ring.read_register(ADDR_STATUS, status);
    if (status[STATUS_BUSY] || status[STATUS_DONE]) begin
      fail($sformatf("STATUS reads %08x at the end of a core reset", status));
    end
    for (tries = 0; tries < 20 && status[STATUS_CORE_RESET]; tries++) begin
      ring.read_register(ADDR_STATUS, status);
    end
    if (status !== 32'd0) begin
      fail($sformatf("STATUS reads %08x after a core reset", status));
    end
    ring.write_register(ADDR_ERROR, ERROR_ALL);
    ring.expect_register(ADDR_ERROR, 32'd0, "errors cleared after a core reset");
    expect_signatures("after a core reset");
    start_job();
    wait_until_idle("narrow after a core reset");
    check_job_end("narrow after a core reset", 32'd0);

    // Data offered from the first core cycle after a core reset, with no job
    load_case("rop_4", 1);
    configure(job);
    assert_core_reset();
    core_cycles(30);
    ring.write_register(ADDR_ERROR, ERROR_ALL);
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    compressed_receiver.watch();
    begin_traffic(100, 100, 100);
    core_cycles(40);
    if (span_driver.accepted != 0 || compressed_driver.accepted != 0) begin
      fail("data taken after a core reset with no start");
    end
    wait_core_out_of_reset("rop_4 after a core reset");
    start_job();
    watch_job_end("rop_4 after a core reset");
    check_job_end("rop_4 after a core reset", 32'd0);

    // Start written just before a core reset
    for (int delay = 0; delay < 3; delay++) begin
      load_case("narrow", delay % 2);
      configure(job);
      begin_traffic(100, 100, 100);
      job_expected = 1'b1;
      ring.write_register(ADDR_CONTROL, 32'd1);
      #(0.5 + delay * 4.0);
      assert_core_reset();
      begin_traffic(100, 100, 100);
      core_cycles(60);
      expect_signatures("in a core reset");
      @(negedge ring_clk);
      #(RING_HALF_PERIOD_NS - 0.6);
      release_core_reset();
      expect_signatures("first ring cycle after a core reset");
      core_cycles(400);
      ring.read_register(ADDR_STATUS, status);
      if (status[STATUS_BUSY] || status[STATUS_DONE]) begin
        fail($sformatf("STATUS reads %08x after a start cut by a core reset", status));
      end
      ring.write_register(ADDR_ERROR, ERROR_ALL);
      ring.expect_register(ADDR_ERROR, 32'd0, "errors cleared after a cut start");
      expect_signatures("after a start cut by a core reset");
      halt_traffic();
    end

    // Short core reset in mid-job
    // A reset of a few clk cycles ends long before the ring has seen the
    // core-reset flag and withdrawn its request, so the core comes out of
    // reset with the aborted job's request still high and must not start on
    // it. Data stays offered, and nothing may move until the next start.
    for (int low = 1; low <= 3; low += 2) begin
      string what;
      int    span_taken;
      int    cin_taken;
      what = $sformatf("core reset of %0d clk cycles during a job", low);
      load_case("narrow", low / 2);
      configure(job);
      begin_traffic(100, 100, 100);
      start_job();
      while (compressed_receiver.total_received() < job.cout_words[0] / 3) begin
        core_cycles(10);
      end
      @(posedge clk);
      #0.3;
      rst_n = 1'b0;
      compressed_receiver.ignore();
      fork
        begin
          core_cycles(low);
          #0.3;
          rst_n = 1'b1;
        end
        begin
          core_cycles(2);
          #0.1;
          job_expected = 1'b0;
        end
      join
      span_taken = span_driver.accepted;
      cin_taken  = compressed_driver.accepted;
      core_cycles(10);
      compressed_receiver.watch();

      wait_core_out_of_reset(what);
      ring.read_register(ADDR_STATUS, status);
      if (status !== 32'd0) begin
        fail($sformatf("%s: STATUS reads %08x after the core reset, expected busy and done low", what, status));
      end
      ring.expect_register(ADDR_ERROR, ERROR_START_RESET, what);
      expect_signatures(what);
      core_cycles(100);
      if (span_driver.accepted != span_taken || compressed_driver.accepted != cin_taken) begin
        fail($sformatf("%s: %0d span beats and %0d compressed words taken after the reset with no start", what,
                       span_driver.accepted - span_taken, compressed_driver.accepted - cin_taken));
      end
      halt_traffic();
      ring.write_register(ADDR_ERROR, ERROR_ALL);
      ring.expect_register(ADDR_ERROR, 32'd0, $sformatf("%s, errors cleared", what));

      // Next job
      run_case((low == 1) ? "rop_6" : "rop_7", low / 2, 100, 100, 100);
    end

    // Ring reset alone in mid-job, output stalled in part so that the job
    // is still running when the reset ends
    load_case("odd", 1);
    configure(job);
    begin_traffic(100, 100, 25);
    start_job();
    ring.idle(12);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    signature_reported = '{32'd0, 32'd0};
    ring.idle(3);
    for (int i = 0; i < 4; i++) begin
      ring.transfer(CMD_READ, 4'd0, ADDR_STATUS, 32'd0, response);
      ring.transfer(CMD_WRITE, 4'd0, ADDR_PIPES, 32'h1, response);
      ring.transfer(CMD_READ, 4'd2, ADDR_STATUS, 32'd0, response);
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    for (tries = 0; tries < 8; tries++) begin
      ring.read_next(ADDR_SIGNATURE0, response);
      if (response.valid) begin
        note($sformatf("ring node serves again from its ring cycle %0d after the reset", tries + 1));
        break;
      end
    end
    ring.release_bus();
    if (!response.valid || response.data !== 32'd0) begin
      fail($sformatf("SIGNATURE0 reads %08x, valid %0d, in the first ring cycle after a ring reset",
                     response.data, response.valid));
    end
    ring.expect_register(ADDR_SIGNATURE1, 32'd0, "after a ring reset");
    expect_pipes(32'd0, "after a ring reset");
    if (compressed_receiver.complete()) begin
      fail("odd across a ring reset: the job ended before the reads after the reset");
    end
    wait_for_output("odd across a ring reset");
    ring.idle(10);
    ring.expect_register(ADDR_STATUS, 32'd0, "job completed across a ring reset");
    check_job_end("odd across a ring reset", 32'd0, 1'b0);

    // New job after the ring reset
    run_case("narrow", 1, 100, 100, 100);
  endtask

  // Resets with the start rules
  task automatic run_reset_rules();
    ring_word_t  response;
    ring_word_t  status_before;
    logic [31:0] status;
    logic [31:0] errors;
    job_t        illegal;
    int          hits;
    int          early;
    int          late;
    int          refused;
    int          cut;

    // Core reset with no job keeps done and sets no error
    run_case("rop_10", 0, 100, 100, 100);
    begin_traffic(100, 100, 100);
    assert_core_reset();
    ring.idle(8);
    ring.expect_register(ADDR_STATUS, 32'h6, "core reset with no job");
    ring.expect_register(ADDR_ERROR, 32'd0, "core reset with no job");
    release_core_reset();
    wait_core_out_of_reset("core reset with no job");
    ring.expect_register(ADDR_STATUS, 32'h2, "after a core reset with no job");
    ring.expect_register(ADDR_ERROR, 32'd0, "after a core reset with no job");
    expect_signatures("after a core reset with no job");

    // Core reset alone with the start-refused error set, data offered
    illegal = job;
    illegal.height = 3;
    configure(illegal);
    expect_start_ignored(32'd0, "illegal geometry");
    expect_start_ignored(32'd0, "start with the geometry error set");
    ring.write_register(ADDR_ERROR, ERROR_GEOMETRY);
    ring.expect_register(ADDR_ERROR, ERROR_START_REFUSED, "before a core reset");
    load_case("rop_11", 1);
    configure(job);
    begin_traffic(100, 100, 100);
    assert_core_reset();
    begin_traffic(100, 100, 100);
    ring.idle(8);
    ring.expect_register(ADDR_STATUS, 32'h4, "core reset with the start-refused error set");
    ring.expect_register(ADDR_ERROR, ERROR_START_REFUSED, "core reset with the start-refused error set");
    expect_start_ignored(32'h4, "start in a core reset with the start-refused error set");
    ring.expect_register(ADDR_ERROR, ERROR_START_REFUSED, "start in a core reset with the start-refused error set");
    @(negedge ring_clk);
    #(RING_HALF_PERIOD_NS - 0.6);
    release_core_reset();
    wait_core_out_of_reset("core reset with the start-refused error set");
    ring.expect_register(ADDR_STATUS, 32'd0, "after a core reset with the start-refused error set");
    ring.expect_register(ADDR_ERROR, ERROR_START_REFUSED, "after a core reset with the start-refused error set");
    expect_start_ignored(32'd0, "start after a core reset with the start-refused error set");
    ring.expect_register(ADDR_ERROR, ERROR_START_REFUSED, "start after a core reset with the start-refused error set");
    ring.write_register(ADDR_ERROR, ERROR_ALL);
    halt_traffic();

    // Start in the first ring cycle after a core reset ends
    // STATUS is read in the cycle before the start and again in the cycle
    // after it. With the core reset still seen before the start and the start
    // accepted, the start fell in the first cycle in which bit 2 reads 0.
    // The offset of the start is swept over eight ring cycles.
    hits  = 0;
    early = 0;
    late  = 0;
    for (int offset = 0; offset < 8; offset++) begin
      string what;
      what = $sformatf("start %0d ring cycles after a core reset", offset);
      load_case((offset % 2 == 0) ? "rop_12" : "rop_13", offset / 4);
      configure(job);
      assert_core_reset();
      core_cycles(20);
      @(negedge ring_clk);
      #(RING_HALF_PERIOD_NS - 0.6);
      release_core_reset();
      begin_traffic(100, 100, 100);
      job_expected = 1'b1;
      ring.idle(offset + 1);
      fork
        ring.read_next(ADDR_STATUS, status_before);
        ring.transfer(CMD_WRITE, 4'd0, ADDR_CONTROL, 32'd1, response);
      join
      ring.read_next(ADDR_STATUS, response);
      ring.release_bus();
      if (!status_before.valid || !response.valid) begin
        fail($sformatf("%s: no response", what));
      end else if (response.data[STATUS_BUSY]) begin
        if (status_before.data[STATUS_CORE_RESET]) begin
          hits++;
        end else begin
          late++;
        end
        watch_job_end(what);
        check_job_end(what, 32'd0);
      end else begin
        early++;
        job_expected = 1'b0;
        if (!status_before.data[STATUS_CORE_RESET]) begin
          fail($sformatf("%s: start refused after STATUS read %08x", what, status_before.data));
        end
        ring.expect_register(ADDR_ERROR, ERROR_START_RESET, what);
        ring.write_register(ADDR_ERROR, ERROR_START_RESET);
        halt_traffic();
      end
    end
    note($sformatf("starts after a core reset: %0d in the first cycle out of it, %0d in reset, %0d later",
                   hits, early, late));
    if (hits == 0) begin
      fail("no start fell in the first ring cycle after a core reset");
    end

    // The same start with an error bit set is refused with bit 5 in every cycle
    configure(illegal);
    expect_start_ignored(32'd0, "illegal geometry");
    load_case("rop_14", 0);
    configure(job);
    for (int offset = 0; offset < 4; offset++) begin
      assert_core_reset();
      core_cycles(20);
      @(negedge ring_clk);
      #(RING_HALF_PERIOD_NS - 0.6);
      release_core_reset();
      begin_traffic(100, 100, 100);
      ring.idle(offset + 2);
      start_and_read(status, errors, "start after a core reset with the geometry error set");
      if (status[STATUS_BUSY] || status[STATUS_DONE] || errors !== (ERROR_GEOMETRY | ERROR_START_REFUSED)) begin
        fail($sformatf("start %0d ring cycles after a core reset with the geometry error set: STATUS %08x, ERROR %08x",
                       offset + 2, status, errors));
      end
      halt_traffic();
    end
    wait_core_out_of_reset("after the starts with the geometry error set");
    ring.write_register(ADDR_ERROR, ERROR_ALL);

    // Ring reset alone with the start-refused error set, in mid-traffic
    configure(illegal);
    expect_start_ignored(32'd0, "illegal geometry");
    expect_start_ignored(32'd0, "start with the geometry error set");
    ring.write_register(ADDR_ERROR, ERROR_GEOMETRY);
    ring.expect_register(ADDR_ERROR, ERROR_START_REFUSED, "before a ring reset");
    begin_traffic(100, 100, 100);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    signature_reported = '{32'd0, 32'd0};
    ring.idle(3);
    for (int i = 0; i < 4; i++) begin
      ring.transfer(CMD_READ, 4'd0, ADDR_ERROR, 32'd0, response);
      ring.transfer(CMD_WRITE, 4'd0, ADDR_CONTROL, 32'h1, response);
      ring.transfer(CMD_READ, 4'd3, ADDR_ERROR, 32'd0, response);
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    for (int tries = 0; tries < 8; tries++) begin
      ring.read_next(ADDR_ERROR, response);
      if (response.valid) begin
        break;
      end
    end
    ring.release_bus();
    if (!response.valid || response.data !== 32'd0) begin
      fail($sformatf("ERROR reads %08x, valid %0d, in the first ring cycle after a ring reset",
                     response.data, response.valid));
    end
    ring.expect_register(ADDR_STATUS, 32'd0, "after a ring reset with the start-refused error set");
    expect_signatures("after a ring reset with the start-refused error set");
    expect_pipes(32'd0, "after a ring reset with the start-refused error set");

    // Start in the first ring cycle after a ring reset, which finds the job
    // registers cleared
    configure(illegal);
    expect_start_ignored(32'd0, "illegal geometry");
    expect_start_ignored(32'd0, "start with the geometry error set");
    ring_reset_pulse(4);
    ring.idle(3);
    fork
      ring.read_next(ADDR_STATUS, status_before);
      ring.transfer(CMD_WRITE, 4'd0, ADDR_CONTROL, 32'd1, response);
    join
    ring.release_bus();
    if (status_before.valid || !response.valid) begin
      fail($sformatf("the ring served ring cycle 4 (%0d) or not 5 (%0d) after a ring reset", status_before.valid, response.valid));
    end
    ring.expect_register(ADDR_ERROR, ERROR_GEOMETRY, "start in the first ring cycle after a ring reset");
    ring.expect_register(ADDR_STATUS, 32'd0, "start in the first ring cycle after a ring reset");
    ring.write_register(ADDR_ERROR, ERROR_ALL);
    halt_traffic();

    // Ring reset during a job, then a core reset before the next start
    load_case("odd", 0);
    configure(job);
    begin_traffic(100, 100, 25);
    start_job();
    ring.idle(12);
    ring_reset_pulse(3);
    ring.idle(8);
    if (compressed_receiver.complete()) begin
      fail("odd across a ring reset: the job ended before the core reset");
    end
    assert_core_reset();
    core_cycles(20);
    release_core_reset();
    wait_core_out_of_reset("ring reset during a job, then a core reset");
    ring.expect_register(ADDR_STATUS, 32'd0, "ring reset during a job, then a core reset");
    ring.expect_register(ADDR_ERROR, 32'd0, "ring reset during a job, then a core reset");
    run_case("rop_15", 1, 100, 100, 100);

    // Start in the stale-acknowledge cycles after a ring reset
    // A ring reset of 2 ns just after the last word leaves the core's
    // acknowledge on its way for up to two ring cycles, and a start in them is
    // a start while busy. One outside them finds the job registers cleared.
    refused = 0;
    cut     = 0;
    for (int delay = 0; delay <= 15; delay++) begin
      string what;
      what = $sformatf("start after a ring reset %0d ns after the last word", delay);
      load_case("rop_5", delay % 2);
      configure(job);
      begin_traffic(100, 100, 100);
      start_job();
      while (!compressed_receiver.complete()) begin
        @(negedge clk);
      end
      #(delay * clk_period_ns + 0.3);
      ring_rst_n = 1'b0;
      #2.0;
      ring_rst_n = 1'b1;
      signature_reported = '{32'd0, 32'd0};
      repeat (4) @(posedge ring_clk);
      start_and_read(status, errors, what);
      if (errors === ERROR_WRITE_BUSY) begin
        refused++;
      end else if (errors === ERROR_GEOMETRY) begin
        cut++;
      end else begin
        fail($sformatf("%s: ERROR reads %08x, expected %08x or %08x", what, errors, ERROR_WRITE_BUSY, ERROR_GEOMETRY));
      end
      ring.idle(4);
      ring.expect_register(ADDR_STATUS, 32'd0, what);
      ring.write_register(ADDR_ERROR, ERROR_ALL);
      expect_signatures(what);
      job_expected = 1'b0;
      halt_traffic();
    end
    note($sformatf("starts after a ring reset: %0d refused as busy, %0d on cleared registers", refused, cut));
    if (refused == 0) begin
      fail("no start met the acknowledge still on its way after a ring reset");
    end
    run_case("narrow", 0, 100, 100, 100);
  endtask

  // Wrong input tags
  // A word tagged for pipe 1 is a word for a disabled pipe here, whatever
  // PIPES holds, and is dropped.
  task automatic run_tagerr();
    int           index;
    logic [131:0] word;

    // Wrong column on one word
    load_case("narrow", 0);
    index = job.cin_words / 2;
    word = compressed_driver.word_at(index);
    word[129:128] = (word[129:128] == 2'd2) ? 2'd0 : word[129:128] + 2'd1;
    compressed_driver.replace_word(index, word);
    configure(job);
    begin_traffic(100, 100, 100);
    start_job();
    wait_until_idle("column tag");
    check_job_end("column tag", ERROR_TAG);

    // No start while an error is set
    load_case("single1", 1);
    configure(job);
    begin_traffic(100, 100, 100);
    expect_start_ignored(32'd0, "start with the tag error set");
    expect_signatures("start with the tag error set");
    core_cycles(300);
    ring.expect_register(ADDR_ERROR, ERROR_TAG | ERROR_START_REFUSED, "start with the tag error set");
    ring.write_register(ADDR_ERROR, ERROR_TAG | ERROR_START_REFUSED);
    ring.expect_register(ADDR_ERROR, 32'd0, "tag error cleared");

    // Pipe 1 word and a wrong tlast
    index = job.cin_words / 3;
    word = compressed_driver.word_at(index);
    word[130] = 1'b1;
    compressed_driver.insert_word(index, word);
    index = 2 * job.cin_words / 3;
    word = compressed_driver.word_at(index);
    word[131] = !word[131];
    compressed_driver.replace_word(index, word);
    start_job();
    wait_until_idle("pipe tag and tlast");
    check_job_end("pipe tag and tlast", ERROR_TAG | ERROR_TILE_END);
    ring.write_register(ADDR_ERROR, ERROR_ALL);
    ring.expect_register(ADDR_ERROR, 32'd0, "errors cleared");

    // Pipe 1 words at the start and the end of a job
    load_case("rop_8", 1);
    word = compressed_driver.word_at(0);
    word[130] = 1'b1;
    compressed_driver.insert_word(0, word);
    word = compressed_driver.word_at(job.cin_words);
    word[130] = 1'b1;
    compressed_driver.insert_word(job.cin_words + 1, word);
    configure(job);
    begin_traffic(100, 100, 100);
    start_job();
    wait_until_idle("pipe tags at both ends");
    check_job_end("pipe tags at both ends", ERROR_TAG);
    ring.write_register(ADDR_ERROR, ERROR_ALL);

    // Word past the last of the job
    load_case("narrow", 1);
    word = compressed_driver.word_at(job.cin_words - 2);
    compressed_driver.insert_word(job.cin_words, word);
    configure(job);
    begin_traffic(100, 100, 100);
    start_job();
    wait_until_idle("word past the end");
    check_job_end("word past the end", ERROR_TILE_END);
    ring.write_register(ADDR_ERROR, ERROR_ALL);
  endtask

  // Core errors arriving on the edge of a clear or a start
  // The ring sees a core error on the edge after its synchronized level rises.
  // A word tagged for pipe 1 gives a tag error shortly after it is taken, and
  // the ring access is placed a swept time after that.
  task automatic load_tag_error_case(output int index);
    logic [131:0] word;
    load_case("single1", 1);
    index = job.cin_words / 3;
    word = compressed_driver.word_at(index);
    word[130] = 1'b1;
    compressed_driver.insert_word(index, word);
  endtask

  task automatic run_error_edges();
    ring_word_t  response;
    logic [31:0] status;
    logic [31:0] errors;
    logic [31:0] errors_at_end;
    int          index;
    int          hits;
    int          early;
    int          late;

    ring.write_register(ADDR_ERROR, ERROR_ALL);

    // Clear of the tag error on the edge on which it arrives
    // The clear is followed by a read of ERROR. Bit 0 reads 1 there only when
    // the error arrived on the clear's own edge, where the set must win.
    hits  = 0;
    early = 0;
    late  = 0;
    for (int delay = 0; delay < 25; delay++) begin
      string what;
      what = $sformatf("tag error cleared %0d ns after its word", delay);
      load_tag_error_case(index);
      configure(job);
      begin_traffic(100, 100, 100);
      start_job();
      while (compressed_driver.accepted <= index) begin
        @(posedge clk);
      end
      #(delay * clk_period_ns + 0.3);
      ring.transfer(CMD_WRITE, 4'd0, ADDR_ERROR, ERROR_TAG, response);
      ring.read_next(ADDR_ERROR, response);
      ring.release_bus();
      errors = response.data;
      wait_until_idle(what);
      ring.read_register(ADDR_ERROR, errors_at_end);
      if (errors === ERROR_TAG && errors_at_end === ERROR_TAG) begin
        hits++;
      end else if (errors === 32'd0 && errors_at_end === 32'd0) begin
        early++;
      end else if (errors === 32'd0 && errors_at_end === ERROR_TAG) begin
        late++;
      end else begin
        fail($sformatf("%s: ERROR reads %08x after the clear and %08x at the end of the job", what, errors, errors_at_end));
      end
      check_job_end(what, errors_at_end);
      ring.write_register(ADDR_ERROR, ERROR_ALL);
    end
    note($sformatf("tag error clears: %0d on its edge, %0d after it, %0d before it", hits, early, late));
    if (hits == 0 || early == 0 || late == 0) begin
      fail("the clears did not meet the tag error before, on and after its edge");
    end

    // Start on the edge on which a tag error arrives
    // The ring is idle while the core runs only after a ring reset. The job's
    // registers are written again, the bad word is held until then, and the
    // start follows it by a swept time. ERROR in the next cycle reads 0x01
    // only for a start on the error's own edge, which must be accepted. Each
    // job ends with a core reset, which the interface asks for before a start
    // that follows a ring reset during a job.
    hits  = 0;
    early = 0;
    late  = 0;
    for (int delay = 0; delay < 25; delay++) begin
      string what;
      what = $sformatf("start %0d ns after a tag error's word", delay);
      load_tag_error_case(index);
      compressed_driver.hold_before(0, index, 300);
      configure(job);
      begin_traffic(100, 100, 100);
      start_job();
      while (compressed_driver.accepted < index) begin
        @(posedge clk);
      end
      ring_reset_pulse(3);
      ring.idle(8);
      configure(job);
      ring.expect_register(ADDR_ERROR, 32'd0, {what, ": before the start"});
      if (compressed_driver.accepted > index) begin
        fail($sformatf("%s: the bad word was taken before the start", what));
      end
      while (compressed_driver.accepted <= index) begin
        @(posedge clk);
      end
      #(delay * clk_period_ns + 0.3);
      start_and_read(status, errors, what);
      if (errors === ERROR_TAG) begin
        hits++;
      end else if (errors === (ERROR_TAG | ERROR_START_REFUSED)) begin
        early++;
      end else if (errors === 32'd0) begin
        late++;
      end else begin
        fail($sformatf("%s: ERROR reads %08x after the start", what, errors));
      end
      if (status[STATUS_BUSY] != (errors !== (ERROR_TAG | ERROR_START_REFUSED))) begin
        fail($sformatf("%s: STATUS reads %08x with ERROR %08x after the start", what, status, errors));
      end
      wait_for_output(what);
      assert_core_reset();
      core_cycles(20);
      release_core_reset();
      wait_core_out_of_reset(what);
      ring.read_register(ADDR_ERROR, errors_at_end);
      if (errors_at_end !== (ERROR_TAG | ((errors === (ERROR_TAG | ERROR_START_REFUSED)) ? ERROR_START_REFUSED : ERROR_START_RESET))) begin
        fail($sformatf("%s: ERROR reads %08x after the core reset", what, errors_at_end));
      end
      ring.expect_register(ADDR_STATUS, 32'd0, what);
      expect_signatures(what);
      ring.write_register(ADDR_ERROR, ERROR_ALL);
    end
    note($sformatf("starts near a tag error: %0d on its edge, %0d after it, %0d before it", hits, early, late));
    if (hits == 0) begin
      fail("no start fell on the edge of a tag error");
    end
    run_case("rop_3", 1, 100, 100, 100);
  endtask

  initial begin
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    failures   = 0;
    seed       = 1;
    test       = "workload";
    $timeformat(-9, 0, " ns", 0);
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("test %s, seed %0d", test, seed);

    if (test != "ring") begin
      reset_all();
    end
    read_return.set_traffic(60);
    case (test)
      "workload": run_workload();
      "partial":  run_partial();
      "idle":     run_idle();
      "rops":     run_rops();
      "stalls":   run_stalls();
      "resets": begin
        run_resets();
        run_reset_rules();
      end
      "ring": begin
        run_ring();
        run_start_rules();
      end
      "absent_pipe": run_absent_pipe();
      "id":       run_id();
      "narrow":   run_narrow();
      "stress":   run_stress();
      "tagerr": begin
        run_tagerr();
        run_error_edges();
      end
      default:    fail($sformatf("unknown test %s", test));
    endcase
    core_cycles(20);
    finish_run();
  end

endmodule
