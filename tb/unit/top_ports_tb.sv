// Compressed input router and output arbiter unit testbench with random stalls
`timescale 1ns / 1ps

module top_ports_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_early = 1'b1;

  always #0.5 clk = ~clk;

  int errors = 0;

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 10) $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  // Reset edges
  // The port flops clear on an edge that sees rst or rst_early, so the ports
  // are judged closed from the edge after it. Before the first such edge every
  // output is unknown in a four-state run, or random from a random start, so
  // the monitors count from that edge too.
  bit reset_at_last_edge = 1'b0;
  bit reset_acted = 1'b0;

  always @(posedge clk) begin
    reset_at_last_edge <= rst || rst_early;
    if (rst || rst_early) reset_acted <= 1'b1;
  end

  // Router
  logic         busy = 1'b0;
  logic         job_setup = 1'b0;
  logic         job_complete = 1'b0;
  logic [11:0]  tile_words = '0;
  logic [11:0]  cfg_rows = '0;
  logic [1:0]   cfg_pipes = '0;
  logic         cin_tvalid = 1'b0;
  logic         cin_tready;
  logic [127:0] cin_tdata = '0;
  logic [2:0]   cin_tdest = '0;
  logic         cin_tlast = 1'b0;
  logic [1:0]   fifo_wr;
  logic [127:0] fifo_data;
  logic [1:0]   fifo_col;
  logic         fifo_last;
  logic [9:0]   fifo_free;
  logic         err_tag;
  logic         err_tile_end;

  cin_router #(.PIPES(2)) u_router (
    .clk          (clk),
    .rst          (rst),
    .rst_early    (rst_early),
    .job_setup    (job_setup),
    .job_complete (job_complete),
    .tile_words   (tile_words),
    .cfg_rows     (cfg_rows),
    .cfg_pipes    (cfg_pipes),
    .cin_tvalid   (cin_tvalid),
    .cin_tready   (cin_tready),
    .cin_tdata    (cin_tdata),
    .cin_tdest    (cin_tdest),
    .cin_tlast    (cin_tlast),
    .fifo_wr      (fifo_wr),
    .fifo_data    (fifo_data),
    .fifo_col     (fifo_col),
    .fifo_last    (fifo_last),
    .fifo_free    (fifo_free),
    .err_tag      (err_tag),
    .err_tile_end (err_tile_end)
  );

  // Decoder input FIFOs of 24 words, free count one cycle late on pipe 1
  localparam int DEPTH = 24;
  logic [131:0] fifo [2][$];
  int           fifo_count [2];
  int           pop_percent = 30;
  int           tag_errors = 0;
  int           tile_end_errors = 0;
  logic [4:0]   free_late;

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (reset_acted && fifo_wr[p]) begin
        check(fifo[p].size() < DEPTH, $sformatf("FIFO %0d overflow", p));
        fifo[p].push_back({fifo_last, 1'(p), fifo_col, fifo_data});
      end
      if (fifo[p].size() > 0 && $urandom_range(99) < pop_percent) begin
        void'(fifo[p].pop_front());
      end
    end
    fifo_free[4:0] <= 5'(DEPTH - fifo[0].size());
    fifo_free[9:5] <= free_late;
    free_late      <= 5'(DEPTH - fifo[1].size());
    if (reset_acted && err_tag) tag_errors++;
    if (reset_acted && err_tile_end) tile_end_errors++;
  end

  // Expected words
  logic [131:0] sent [2][$];

  always @(posedge clk) begin
    if (reset_at_last_edge) check(!cin_tready, "cin_tready low in reset");
    if (reset_acted && !busy) check(!cin_tready, "cin_tready low with no job");
    if (cin_tvalid && cin_tready) begin
      if (cfg_pipes[cin_tdest[2]]) sent[cin_tdest[2]].push_back({cin_tlast, cin_tdest, cin_tdata});
    end
  end

  logic [131:0] delivered [2][$];

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (reset_acted && fifo_wr[p]) delivered[p].push_back({fifo_last, 1'(p), fifo_col, fifo_data});
    end
  end

  // Arbiter
  logic [1:0]   ob_valid = '0;
  logic [1:0]   ob_ready;
  logic [255:0] ob_data = '0;
  logic [3:0]   ob_col = '0;
  logic [1:0]   ob_last = '0;
  logic         cout_tvalid;
  logic         cout_tready = 1'b0;
  logic [127:0] cout_tdata;
  logic [2:0]   cout_tdest;
  logic         cout_tlast;
  logic         cout_idle;

  cout_arbiter #(.PIPES(2)) u_arbiter (
    .clk         (clk),
    .rst         (rst),
    .rst_early   (rst_early),
    .ob_valid    (ob_valid),
    .ob_ready    (ob_ready),
    .ob_data     (ob_data),
    .ob_col      (ob_col),
    .ob_last     (ob_last),
    .cout_tvalid (cout_tvalid),
    .cout_tready (cout_tready),
    .cout_tdata  (cout_tdata),
    .cout_tdest  (cout_tdest),
    .cout_tlast  (cout_tlast),
    .cout_idle   (cout_idle)
  );

  logic [130:0] offered [2][$];
  int           out_count [2];
  int           offer_percent = 50;
  int           ready_percent = 50;
  bit           held_valid = 1'b0;
  logic [131:0] held_word;

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (ob_valid[p] && ob_ready[p]) begin
        offered[p].push_back({ob_last[p], ob_col[2*p +: 2], ob_data[128*p +: 128]});
      end
    end
    if (reset_at_last_edge) check(!cout_tvalid && !cout_tlast && cout_tdest == 3'd0, "cout_tvalid, tlast and tdest low in reset");
    if (held_valid) check(cout_tvalid && {cout_tlast, cout_tdest, cout_tdata} == held_word, "cout payload held");
    held_valid = cout_tvalid && !cout_tready && !(rst || rst_early);
    held_word  = {cout_tlast, cout_tdest, cout_tdata};
    if (cout_tvalid && cout_tready) begin
      logic [130:0] expected;
      check(offered[cout_tdest[2]].size() > 0, "cout word that no pipe offered");
      if (offered[cout_tdest[2]].size() > 0) begin
        expected = offered[cout_tdest[2]].pop_front();
        check({cout_tlast, cout_tdest[1:0], cout_tdata} == expected, "cout word order");
      end
      out_count[cout_tdest[2]]++;
    end
  end

  // Output sources hold each word until it is taken
  always @(negedge clk) begin
    cout_tready = $urandom_range(99) < ready_percent;
    for (int p = 0; p < 2; p++) begin
      if (!ob_valid[p] || ob_ready[p]) begin
        ob_valid[p]            = !rst && $urandom_range(99) < offer_percent;
        ob_data[128*p +: 128]  = {$urandom(), $urandom(), $urandom(), $urandom()};
        ob_col[2*p +: 2]       = 2'($urandom_range(2));
        ob_last[p]             = 1'($urandom_range(1));
      end
    end
  end

  // Input source
  int accepted_total = 0;
  bit taken_last = 1'b0;

  always @(posedge clk) begin
    taken_last = cin_tvalid && cin_tready;
    if (taken_last) accepted_total++;
  end

  task automatic send(input int count, input logic [1:0] pipes_to_use, input int valid_percent);
    int target;
    target = accepted_total + count;
    while (accepted_total < target) begin
      @(negedge clk);
      if (cin_tvalid && !taken_last) continue;
      if (accepted_total >= target) break;
      cin_tvalid = $urandom_range(99) < valid_percent;
      cin_tdata  = {$urandom(), $urandom(), $urandom(), $urandom()};
      cin_tdest  = {pipes_to_use == 2'b11 ? 1'($urandom_range(1)) : pipes_to_use[1], 2'($urandom_range(3))};
      cin_tlast  = 1'($urandom_range(1));
    end
    cin_tvalid = 1'b0;
  endtask

  task automatic start_job(input logic [1:0] pipes, input int words, input int rows);
    @(negedge clk);
    busy       = 1'b1;
    cfg_pipes  = pipes;
    tile_words = 12'(words);
    cfg_rows   = 12'(rows);
    @(negedge clk);
    job_setup = 1'b1;
    @(negedge clk);
    job_setup = 1'b0;
  endtask

  task automatic end_job();
    repeat (200) @(negedge clk);
    job_complete = 1'b1;
    @(negedge clk);
    job_complete = 1'b0;
    busy         = 1'b0;
    repeat (5) @(negedge clk);
  endtask

  task automatic compare_streams(input string what);
    for (int p = 0; p < 2; p++) begin
      check(sent[p].size() >= delivered[p].size(), $sformatf("%s: pipe %0d got more words than sent", what, p));
      while (delivered[p].size() > 0) begin
        logic [131:0] expected;
        logic [131:0] actual;
        expected = sent[p].pop_front();
        actual   = delivered[p].pop_front();
        check(expected == actual, $sformatf("%s: pipe %0d word %h, expected %h", what, p, actual, expected));
      end
      sent[p].delete();
    end
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst_early = 1'b0;
    @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    // Both pipes, slow FIFO reads so that both fill up
    pop_percent = 15;
    start_job(2'b11, 100, 5);
    fork
      send(1000, 2'b11, 90);
      repeat (20000) @(negedge clk);
    join_any
    end_job();
    pop_percent = 30;
    compare_streams("both pipes");
    check(tag_errors == 0, "no tag error with both pipes");

    // Pipe 1 disabled: its words are dropped with the tag error
    tag_errors      = 0;
    tile_end_errors = 0;
    start_job(2'b01, 8, 10);
    send(100, 2'b11, 90);
    end_job();
    check(tag_errors > 20, $sformatf("%0d tag errors for a disabled pipe", tag_errors));
    check(delivered[1].size() == 0, "no word for a disabled pipe");
    compare_streams("one pipe");

    // Words past the end of the job
    tag_errors      = 0;
    tile_end_errors = 0;
    pop_percent     = 100;
    start_job(2'b01, 2, 1);
    send(10, 2'b01, 100);
    end_job();
    check(delivered[0].size() == 6, $sformatf("%0d words delivered for a six-word job", delivered[0].size()));
    check(tile_end_errors == 4, $sformatf("%0d tile-end errors for four extra words", tile_end_errors));
    compare_streams("extra words");

    // Output port with random stalls
    repeat (3000) @(negedge clk);
    offer_percent = 0;
    ready_percent = 100;
    repeat (20) @(negedge clk);
    check(cout_idle, "output idle when drained");
    check(offered[0].size() == 0 && offered[1].size() == 0, "every offered word left");
    check(out_count[0] > 300 && out_count[1] > 300, "both pipes served");

    // Full rate through the output slice
    offer_percent = 100;
    ready_percent = 100;
    out_count[0]  = 0;
    out_count[1]  = 0;
    repeat (1000) @(negedge clk);
    check(out_count[0] + out_count[1] >= 990, $sformatf("%0d words in 1000 cycles", out_count[0] + out_count[1]));
    check(out_count[0] - out_count[1] <= 1 && out_count[1] - out_count[0] <= 1, "round robin");

    // Reset closes both ports
    rst_early = 1'b1;
    @(negedge clk);
    check(!cout_tvalid && !cin_tready, "ports closed on the early reset stage");
    rst = 1'b1;
    repeat (5) @(negedge clk);

    if (errors == 0) $display("BENCH PASS");
    else             $error("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
