// Compressed output arbiter
//
// The two pipes' output words are taken in round-robin order into a register
// slice of two entries. cout_tvalid and the payload leave from the slice's
// output register, and the pipes are offered ob_ready only while the skid
// entry is free, so cout_tready can fall in any cycle without losing a word.

module cout_arbiter #(
  parameter int PIPES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_early,

  input  logic [PIPES-1:0]     ob_valid,
  output logic [PIPES-1:0]     ob_ready,
  input  logic [128*PIPES-1:0] ob_data,
  input  logic [2*PIPES-1:0]   ob_col,
  input  logic [PIPES-1:0]     ob_last,

  output logic                 cout_tvalid,
  input  logic                 cout_tready,
  output logic [127:0]         cout_tdata,
  output logic [2:0]           cout_tdest,
  output logic                 cout_tlast,

  output logic                 cout_idle
);

  // Round-robin grant
  logic [PIPES-1:0] grant;
  logic [PIPES-1:0] priority_pipe;
  logic             skid_valid;
  logic             take;

  always_comb begin
    grant = '0;
    for (int p = 0; p < PIPES; p++) begin
      if (ob_valid[p] && priority_pipe[p]) grant[p] = 1'b1;
    end
    if (grant == '0) begin
      for (int p = PIPES - 1; p >= 0; p--) begin
        if (ob_valid[p]) grant = PIPES'(1) << p;
      end
    end
  end

  assign ob_ready = skid_valid ? '0 : grant;
  assign take     = |ob_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_pipe <= PIPES'(1);
    end else if (take) begin
      priority_pipe <= PIPES'({grant, grant} >> (PIPES - 1));
    end
  end

  // Selected word
  logic [131:0] word;

  always_comb begin
    word = '0;
    for (int p = 0; p < PIPES; p++) begin
      if (grant[p]) word = {ob_last[p], 1'(p), ob_col[2*p +: 2], ob_data[128*p +: 128]};
    end
  end

  // Output slice
  logic [131:0] skid_word;
  logic         advance;

  assign advance = !cout_tvalid || cout_tready;

  // An empty skid entry follows the selected word whenever a pipe offers one,
  // so its load enable does not depend on cout_tready.
  always_ff @(posedge clk) begin
    if (!skid_valid && |ob_valid) begin
      skid_word <= word;
    end
    if (advance && (skid_valid || take)) begin
      cout_tdata <= skid_valid ? skid_word[127:0] : word[127:0];
    end
  end

  // Sideband resets with the valid, so no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      cout_tlast <= 1'b0;
      cout_tdest <= 3'd0;
    end else if (advance && (skid_valid || take)) begin
      cout_tlast <= skid_valid ? skid_word[131] : word[131];
      cout_tdest <= skid_valid ? skid_word[130:128] : word[130:128];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      cout_tvalid <= 1'b0;
      skid_valid  <= 1'b0;
    end else begin
      if (advance) begin
        cout_tvalid <= skid_valid || take;
        skid_valid  <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  assign cout_idle = !cout_tvalid && !skid_valid;

endmodule
