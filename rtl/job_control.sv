// Job control of the core
//
// A start captures the ring's held job registers and pulses job_start. The
// job is complete when every enabled pipe reports pipe_done and the output
// port holds no word. The pipes' done flags are ignored for the first cycles
// of a job, until they have been recomputed for the new job.

module job_control #(
  parameter int PIPES = 2
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             start,
  input  logic [PIPES-1:0] ring_pipes,
  input  logic [4:0]       ring_op,
  input  logic [7:0]       ring_w,
  input  logic [7:0]       ring_h,
  input  logic [11:0]      ring_rows,

  input  logic [PIPES-1:0] pipe_done,
  input  logic             cout_idle,

  output logic             job_start,
  output logic             job_setup,
  output logic             job_complete,
  output logic [PIPES-1:0] cfg_pipes,
  output logic [4:0]       cfg_op,
  output logic [7:0]       cfg_w,
  output logic [7:0]       cfg_h,
  output logic [11:0]      cfg_rows,
  output logic [15:0]      tile_area,
  output logic [PIPES-1:0] pipe_clock_enable
);

  // Configuration capture
  always_ff @(posedge clk) begin
    if (start) begin
      cfg_pipes <= ring_pipes;
      cfg_op    <= ring_op;
      cfg_w     <= ring_w;
      cfg_h     <= ring_h;
      cfg_rows  <= ring_rows;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      tile_area <= cfg_w * cfg_h;
    end
  end

  // Job pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      job_start <= 1'b0;
      job_setup <= 1'b0;
    end else begin
      job_start <= start;
      job_setup <= job_start;
    end
  end

  // Completion
  logic       busy;
  logic [2:0] settle;
  logic       settled;
  logic       all_done;

  assign settled  = settle == 3'd0;
  assign all_done = &(pipe_done | ~cfg_pipes);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy         <= 1'b0;
      settle       <= 3'd0;
      job_complete <= 1'b0;
    end else begin
      if (start) begin
        busy   <= 1'b1;
        settle <= 3'd6;
      end else if (job_complete) begin
        busy <= 1'b0;
      end else if (!settled) begin
        settle <= settle - 3'd1;
      end
      job_complete <= busy && settled && all_done && cout_idle && !job_complete;
    end
  end

  // Pipe clock enables, forced on in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_clock_enable <= '1;
    end else begin
      pipe_clock_enable <= {PIPES{start}} | ({PIPES{busy}} & cfg_pipes);
    end
  end

endmodule
