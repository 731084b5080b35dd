// Span stream source, one beat for each slot of a case
module span_source (
  input  logic         clk,
  output logic         span_tvalid,
  input  logic         span_tready,
  output logic [191:0] span_tdata,
  output logic [23:0]  span_tstrb,
  output logic         span_tlast
);
  import bench_pkg::*;

  logic [219:0] beats [0:MAX_SPAN_BEATS-1];
  int           beat_count;
  int           accepted;
  bit           running;
  int           valid_percent;
  longint       cycle;
  longint       first_accept_cycle;
  longint       last_accept_cycle;

  initial begin
    span_tvalid        = 1'b0;
    span_tdata         = '0;
    span_tstrb         = '0;
    span_tlast         = 1'b0;
    beat_count         = 0;
    accepted           = 0;
    running            = 1'b0;
    valid_percent      = 100;
    cycle              = 0;
    first_accept_cycle = -1;
    last_accept_cycle  = -1;
  end

  task automatic load(input string name, input int count);
    beat_count = count;
    $readmemh(case_file(name, "span.memh"), beats, 0, count - 1);
  endtask

  task automatic begin_stream(input int percent);
    accepted           = 0;
    valid_percent      = percent;
    first_accept_cycle = -1;
    last_accept_cycle  = -1;
    running            = 1'b1;
  endtask

  task automatic halt();
    running = 1'b0;
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (span_tvalid && span_tready) begin
      accepted = accepted + 1;
      if (first_accept_cycle < 0) begin
        first_accept_cycle = cycle;
      end
      last_accept_cycle = cycle;
    end

    if (!running) begin
      span_tvalid <= 1'b0;
    end else if (!span_tvalid || span_tready) begin
      if (accepted < beat_count && $urandom_range(99) < valid_percent) begin
        span_tvalid <= 1'b1;
        span_tlast  <= beats[accepted][216];
        span_tstrb  <= beats[accepted][215:192];
        span_tdata  <= beats[accepted][191:0];
      end else begin
        span_tvalid <= 1'b0;
      end
    end
  end

endmodule
