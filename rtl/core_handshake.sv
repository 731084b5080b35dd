// Core side of the start handshake, the core-reset report and the error levels
//
// A start is taken when the synchronized request is high, the core is idle
// and the request has been seen low since the last start or reset, so a
// request raised before a core reset never starts a job. The acknowledge is
// raised at the end of the job unless the ring withdrew the request meanwhile
// (a ring reset), and it is lowered once the request has fallen. The reset
// flag stays high from the core reset until the ring has answered it.

module core_handshake (
  input  logic clk,
  input  logic rst,

  input  logic start_request,
  input  logic reset_seen,

  input  logic job_complete,
  input  logic err_tag,
  input  logic err_tile_end,

  output logic start,
  output logic core_ack,
  output logic core_reset_flag,
  output logic core_err_tag,
  output logic core_err_tile_end
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    ACK
  } handshake_t;

  handshake_t state;
  logic       request_sync;
  logic       seen_sync;
  logic       armed;
  logic       withdrawn;

  sync_2ff #(.WIDTH(2)) u_sync_ring_status (
    .clk (clk),
    .d   ({start_request, reset_seen}),
    .q   ({request_sync, seen_sync})
  );

  assign start = (state == IDLE) && request_sync && armed;

  // Request armed once seen low
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (start) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  // Job handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      core_ack  <= 1'b0;
      withdrawn <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          withdrawn <= 1'b0;
          if (start) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (!request_sync) begin
            withdrawn <= 1'b1;
          end
          if (job_complete) begin
            if (withdrawn || !request_sync) begin
              state <= IDLE;
            end else begin
              state    <= ACK;
              core_ack <= 1'b1;
            end
          end
        end
        default: begin
          if (!request_sync) begin
            state    <= IDLE;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Core reset report
  always_ff @(posedge clk) begin
    if (rst) begin
      core_reset_flag <= 1'b1;
    end else if (seen_sync) begin
      core_reset_flag <= 1'b0;
    end
  end

  // Error levels, cleared by the next start
  always_ff @(posedge clk) begin
    if (rst || start) begin
      core_err_tag      <= 1'b0;
      core_err_tile_end <= 1'b0;
    end else begin
      if (err_tag)      core_err_tag      <= 1'b1;
      if (err_tile_end) core_err_tile_end <= 1'b1;
    end
  end

endmodule
