// Shift through every scan chain of the stitched one-pipe netlist
`timescale 1ns/1ps
module scan_shift_1p_tb;

  localparam int  CHAINS       = 17;
  localparam int  RING_CHAIN   = 16;
  localparam int  PATTERN_BITS = 128;
  localparam real HALF_PERIOD  = 5.0;

  logic         clk;
  logic         ring_clk;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;
  logic         span_tready;
  logic         cin_tready;
  logic         cout_tvalid;
  logic [127:0] cout_tdata;
  logic [2:0]   cout_tdest;
  logic         cout_tlast;
  logic [255:0] rret_out_data;
  logic [31:0]  rret_out_side;
  logic         ring_out_valid;
  logic [1:0]   ring_out_cmd;
  logic [3:0]   ring_out_hop;
  logic [7:0]   ring_out_addr;
  logic [31:0]  ring_out_data;

  // Both resets stay inactive and every functional input idle while the
  // chains shift, as on the tester.
  blit_engine_1p dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .span_tvalid    (1'b0),
    .span_tready    (span_tready),
    .span_tdata     (96'd0),
    .span_tstrb     (12'd0),
    .span_tlast     (1'b0),
    .cin_tvalid     (1'b0),
    .cin_tready     (cin_tready),
    .cin_tdata      (128'd0),
    .cin_tdest      (3'd0),
    .cin_tlast      (1'b0),
    .cout_tvalid    (cout_tvalid),
    .cout_tready    (1'b0),
    .cout_tdata     (cout_tdata),
    .cout_tdest     (cout_tdest),
    .cout_tlast     (cout_tlast),
    .rret_in_data   (256'd0),
    .rret_in_side   (32'd0),
    .rret_out_data  (rret_out_data),
    .rret_out_side  (rret_out_side),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_cmd    (2'd0),
    .ring_in_hop    (4'd0),
    .ring_in_addr   (8'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_cmd   (ring_out_cmd),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_out       (scan_out)
  );

  // Shift clocks at 100 MHz
  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever #(HALF_PERIOD) ring_clk = ~ring_clk;
  end

  // Chain lengths
  int lengths [CHAINS];
  int longest;
  int cycles;

  initial begin
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", i), lengths[i]) || lengths[i] < 1) begin
        $error("no length for scan chain %0d", i);
        lengths[i] = 1;
      end
      if (lengths[i] > longest) longest = lengths[i];
    end
    cycles = longest + PATTERN_BITS;
  end

  // Shift
  // Every chain gets random bits on the falling edge of its clock and its
  // output is sampled there first, so a sample holds the last flop after the
  // previous rising edge. A bit sent before rising edge n comes back at the
  // sample before rising edge n + length, inverted by an odd chain.
  logic chain_clock [CHAINS];
  int   chains_done;

  initial chains_done = 0;

  for (genvar i = 0; i < CHAINS; i++) begin : g_chain
    assign chain_clock[i] = (i == RING_CHAIN) ? ring_clk : clk;

    bit   sent [$];
    logic seen [$];

    initial begin
      bit value;
      #0.1;
      value = 1'($urandom);
      sent.push_back(value);
      scan_in[i] = value;
      for (int k = 1; k <= cycles; k++) begin
        @(negedge chain_clock[i]);
        seen.push_back(scan_out[i]);
        value = 1'($urandom);
        sent.push_back(value);
        scan_in[i] = value;
      end
      judge();
      chains_done = chains_done + 1;
    end

    // Samples that differ from the bits sent delay cycles earlier
    function automatic int differences(int delay, bit inverted);
      int count = 0;
      for (int k = delay; k <= cycles; k++) begin
        if (seen[k - 1] !== (sent[k - delay] ^ inverted)) count++;
      end
      return count;
    endfunction

    task automatic judge();
      int  length = lengths[i];
      int  compared = cycles - length + 1;
      int  straight = differences(length, 1'b0);
      int  inverted = differences(length, 1'b1);
      int  found = 0;
      if (straight == 0 || inverted == 0) begin
        $display("SCAN chain %0d length %0d PASS %0d bits%s", i, length, compared,
                 inverted == 0 ? " inverted" : "");
        return;
      end

      // Where the pattern comes back instead, if anywhere
      for (int delay = 1; delay <= longest + PATTERN_BITS / 2 && found == 0; delay++) begin
        if (differences(delay, 1'b0) == 0 || differences(delay, 1'b1) == 0) found = delay;
      end
      if (found != 0) begin
        $error("scan chain %0d returns its pattern after %0d cycles, not %0d", i, found, length);
      end else begin
        $error("scan chain %0d never returns its pattern (%0d of %0d bits differ at length %0d)",
               i, straight < inverted ? straight : inverted, compared, length);
      end
      $display("SCAN chain %0d length %0d FAIL", i, length);
    endtask
  end

  initial begin
    wait (chains_done == CHAINS);
    $display("SCAN done %0d chains", CHAINS);
    $finish;
  end

endmodule
