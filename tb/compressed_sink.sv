// Compressed word sink that checks each pipe's words in order
module compressed_sink (
  input  logic         clk,
  input  logic         cout_tvalid,
  output logic         cout_tready,
  input  logic [127:0] cout_tdata,
  input  logic [2:0]   cout_tdest,
  input  logic         cout_tlast
);
  import bench_pkg::*;

  logic [131:0] expected0 [0:MAX_COUT_WORDS-1];
  logic [131:0] expected1 [0:MAX_COUT_WORDS-1];
  int           expected_count [2];
  int           received [2];
  int           ready_percent;
  bit           watching;
  bit           stalled;
  logic [131:0] stalled_word;

  initial begin
    cout_tready    = 1'b0;
    watching       = 1'b0;
    ready_percent  = 100;
    stalled        = 1'b0;
    stalled_word   = '0;
    clear();
  end

  function automatic void clear();
    for (int pipe = 0; pipe < 2; pipe++) begin
      expected_count[pipe] = 0;
      received[pipe]       = 0;
    end
  endfunction

  task automatic load(input string name, input int count0, input int count1);
    clear();
    expected_count[0] = count0;
    expected_count[1] = count1;
    if (count0 > 0) begin
      $readmemh(case_file(name, "cout0.memh"), expected0, 0, count0 - 1);
    end
    if (count1 > 0) begin
      $readmemh(case_file(name, "cout1.memh"), expected1, 0, count1 - 1);
    end
  endtask

  // Outputs are judged only out of a core reset, which may withdraw a stalled word
  function automatic void watch();
    watching = 1'b1;
  endfunction

  function automatic void ignore();
    watching = 1'b0;
    stalled  = 1'b0;
  endfunction

  function automatic void set_ready(input int percent);
    ready_percent = percent;
  endfunction

  function automatic bit complete();
    return received[0] == expected_count[0] && received[1] == expected_count[1];
  endfunction

  function automatic int total_received();
    return received[0] + received[1];
  endfunction

  function automatic logic [131:0] expected_word(input int pipe, input int index);
    return (pipe == 0) ? expected0[index] : expected1[index];
  endfunction

  always @(posedge clk) begin
    automatic logic [131:0] word = {cout_tlast, cout_tdest, cout_tdata};
    automatic int pipe = int'(cout_tdest[2]);

    // Payload held while stalled
    if (watching && stalled && (!cout_tvalid || word !== stalled_word)) begin
      fail($sformatf("cout changed while stalled: %033x became valid %0d %033x", stalled_word, cout_tvalid, word));
    end
    stalled      = cout_tvalid && !cout_tready;
    stalled_word = word;

    if (watching && cout_tvalid && cout_tready) begin
      if (received[pipe] >= expected_count[pipe]) begin
        fail($sformatf("pipe %0d word %0d is beyond its %0d words: %033x", pipe, received[pipe], expected_count[pipe], word));
      end else if (word !== expected_word(pipe, received[pipe])) begin
        fail($sformatf("pipe %0d word %0d is %033x, expected %033x", pipe, received[pipe], word, expected_word(pipe, received[pipe])));
      end
      received[pipe]++;
    end

    cout_tready <= $urandom_range(99) < ready_percent;
  end

endmodule
