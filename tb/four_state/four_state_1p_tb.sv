// Control outputs of the one-pipe blit engine are known once reset has acted
`timescale 1ns/1ps
module four_state_1p_tb;

  localparam real CORE_HALF_PERIOD_NS = 0.5;
  localparam real RING_HALF_PERIOD_NS = 2.5;
  localparam int  RESET_CORE_CYCLES   = 40;
  localparam int  RESET_ACTED_EDGES   = 3;
  localparam int  CORE_CLOSED_EDGE    = 2;
  localparam int  CHECKED_CORE_CYCLES = 400;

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

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CORE_HALF_PERIOD_NS) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.37;
    forever #(RING_HALF_PERIOD_NS) ring_clk = ~ring_clk;
  end

  // Inputs
  // Every input is held at its idle value, so an unknown output can only come
  // from state that the reset leaves unknown.
  initial begin
    scan_en       = 1'b0;
    scan_in       = '0;
    span_tvalid   = 1'b0;
    span_tdata    = '0;
    span_tstrb    = '0;
    span_tlast    = 1'b0;
    cin_tvalid    = 1'b0;
    cin_tdata     = '0;
    cin_tdest     = '0;
    cin_tlast     = 1'b0;
    cout_tready   = 1'b0;
    rret_in_data  = '0;
    rret_in_side  = '0;
    ring_in_valid = 1'b0;
    ring_in_cmd   = '0;
    ring_in_hop   = '0;
    ring_in_addr  = '0;
    ring_in_data  = '0;
  end

  // Reset has acted
  // The synchronizer and the release pipeline delay the assertion by two
  // edges of each clock, so the design is in reset from the third edge on.
  // The core's port flops take the early stage of the pipeline and clear on
  // the second edge, which is where the interface says they close, so the
  // core outputs are judged from there.
  int core_edges_in_reset;
  int ring_edges_in_reset;
  bit core_judged;
  bit ring_judged;
  int core_unknown;
  int ring_unknown;
  int core_samples;
  int ring_samples;

  initial begin
    core_edges_in_reset = 0;
    ring_edges_in_reset = 0;
    core_judged         = 1'b0;
    ring_judged         = 1'b0;
    core_unknown        = 0;
    ring_unknown        = 0;
    core_samples        = 0;
    ring_samples        = 0;
  end

  // The ring clock is the slower one, so its third edge in reset is the
  // time from which assertions of the design are judged too.
  realtime judged_from;

  always @(posedge clk) begin
    if (!rst_n) core_edges_in_reset = core_edges_in_reset + 1;
    if (core_edges_in_reset >= CORE_CLOSED_EDGE) core_judged = 1'b1;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) ring_edges_in_reset = ring_edges_in_reset + 1;
    if (ring_edges_in_reset >= RESET_ACTED_EDGES && !ring_judged) begin
      ring_judged = 1'b1;
      judged_from = $realtime;
    end
  end

  // Core outputs
  // Sampled on the falling edge, half a cycle after the registers load
  always @(negedge clk) begin
    if (core_judged) begin
      core_samples = core_samples + 1;
      if ($isunknown({span_tready, cin_tready, cout_tvalid, cout_tlast, cout_tdest, scan_out})) begin
        core_unknown = core_unknown + 1;
        $error("unknown core control output at %t: span_tready %b cin_tready %b cout_tvalid %b cout_tlast %b cout_tdest %b scan_out %b",
               $realtime, span_tready, cin_tready, cout_tvalid, cout_tlast, cout_tdest, scan_out);
      end
    end
  end

  // Ring outputs
  always @(negedge ring_clk) begin
    if (ring_judged) begin
      ring_samples = ring_samples + 1;
      if ($isunknown({ring_out_valid, ring_out_cmd, ring_out_hop})) begin
        ring_unknown = ring_unknown + 1;
        $error("unknown ring control output at %t: ring_out_valid %b ring_out_cmd %b ring_out_hop %b",
               $realtime, ring_out_valid, ring_out_cmd, ring_out_hop);
      end
    end
  end

  // Reset sequence
  initial begin
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_CORE_CYCLES) @(posedge clk);
    #0.3;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (CHECKED_CORE_CYCLES) @(posedge clk);

    if (!core_judged || !ring_judged || core_samples == 0 || ring_samples == 0) begin
      $error("reset never acted: %0d core and %0d ring samples", core_samples, ring_samples);
    end
    $display("FOUR_STATE judged from %0d ps", longint'(judged_from * 1000.0));
    $display("FOUR_STATE core %0d unknown of %0d samples, ring %0d unknown of %0d samples",
             core_unknown, core_samples, ring_unknown, ring_samples);
    if (core_unknown == 0 && ring_unknown == 0 && core_samples > 0 && ring_samples > 0) begin
      $display("FOUR_STATE PASS");
    end else begin
      $display("FOUR_STATE FAIL");
    end
    $finish;
  end

endmodule
