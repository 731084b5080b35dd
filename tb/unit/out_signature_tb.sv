// Output signature unit testbench: each pipe's CRC-32 against a bit-serial reference, every cycle
`timescale 1ns / 1ps

module out_signature_tb;

  localparam logic [31:0] POLY_REFLECTED = 32'hEDB8_8320;

  logic         clk = 1'b0;
  logic         job_start = 1'b0;
  logic         cout_tvalid = 1'b0;
  logic         cout_tready = 1'b0;
  logic [127:0] cout_tdata = '0;
  logic         cout_pipe = 1'b0;
  logic [63:0]  signature;

  out_signature #(.PIPES(2)) dut (.*);

  always #0.5 clk = ~clk;

  int          errors = 0;
  int          beats = 0;
  logic [31:0] reference [2];
  bit          started = 1'b0;

  function automatic logic [31:0] fold(input logic [31:0] crc, input logic [127:0] data);
    for (int i = 0; i < 128; i++) begin
      crc = (crc >> 1) ^ ((crc[0] ^ data[i]) ? POLY_REFLECTED : 32'd0);
    end
    return crc;
  endfunction

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 10) $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  // Reference, and the outputs of every cycle after the first start
  always @(posedge clk) begin
    if (started) begin
      check(signature === {~reference[1], ~reference[0]},
            $sformatf("signature %016x, expected %08x%08x", signature, ~reference[1], ~reference[0]));
    end
    if (job_start) begin
      started      = 1'b1;
      reference[0] = '1;
      reference[1] = '1;
    end else if (cout_tvalid && cout_tready) begin
      beats++;
      reference[cout_pipe] = fold(reference[cout_pipe], cout_tdata);
    end
  end

  task automatic drive(input int valid_percent, input int ready_percent, input int pipe_one_percent);
    @(negedge clk);
    cout_tvalid = $urandom_range(99) < valid_percent;
    cout_tready = $urandom_range(99) < ready_percent;
    cout_pipe   = $urandom_range(99) < pipe_one_percent;
    for (int i = 0; i < 4; i++) begin
      cout_tdata[32*i +: 32] = $urandom();
    end
  endtask

  task automatic pulse_start();
    @(negedge clk);
    job_start = 1'b1;
    @(negedge clk);
    job_start = 1'b0;
  endtask

  initial begin
    // One word of zero bytes on pipe 0, none on pipe 1
    pulse_start();
    @(negedge clk);
    cout_tvalid = 1'b1;
    cout_tready = 1'b1;
    cout_tdata  = '0;
    cout_pipe   = 1'b0;
    @(negedge clk);
    cout_tvalid = 1'b0;
    @(negedge clk);
    check(signature === 64'h0000_0000_ECBB_4B55, $sformatf("one zero word reads %016x", signature));

    // Single set bits, so that every data and register bit of the update is seen
    for (int i = 0; i < 128; i++) begin
      @(negedge clk);
      cout_tvalid = 1'b1;
      cout_tready = 1'b1;
      cout_pipe   = i[0];
      cout_tdata  = 128'd1 << i;
    end

    // Random traffic on both pipes, with stalls and jobs of a few words
    for (int job = 0; job < 80; job++) begin
      pulse_start();
      repeat ($urandom_range(1, 60)) begin
        drive(70, 60, (job % 4 == 3) ? 0 : 50);
      end
    end

    // A start beside a beat: the start wins
    for (int i = 0; i < 20; i++) begin
      drive(100, 100, 50);
      job_start = 1'b1;
      @(negedge clk);
      job_start = 1'b0;
      repeat (5) drive(100, 100, 50);
    end

    // Values held between jobs, with data but no beat
    repeat (200) begin
      drive(50, 0, 50);
    end
    repeat (200) begin
      drive(0, 100, 50);
    end

    @(negedge clk);
    cout_tvalid = 1'b0;
    repeat (3) @(negedge clk);
    check(beats > 1000, $sformatf("only %0d beats", beats));
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
