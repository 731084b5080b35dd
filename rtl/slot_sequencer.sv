// Slot sequencer
//
// A slot is admitted to every enabled pipe in a cycle where a span beat is
// offered and span_tready is high. span_tready is computed a cycle ahead from
// the pipes' registered readiness for the column that comes next and from the
// slots left in the job, so the admission needs no logic behind the span port.
// Each pipe gives its readiness both for a slot admitted in this cycle and for
// none, since only the sequencer knows which occurs; span_tready, high in every
// cycle that can admit a slot, picks between them.
// Columns rotate 0, 1, 2 on admitted slots only, and a job takes three slots
// for every group of a tile column, for every tile row.

module slot_sequencer #(
  parameter int PIPES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_early,

  input  logic                 job_setup,
  input  logic [15:0]          tile_area,
  input  logic [11:0]          cfg_rows,
  input  logic [PIPES-1:0]     cfg_pipes,

  input  logic                 span_tvalid,
  output logic                 span_tready,
  input  logic [96*PIPES-1:0]  span_tdata,
  input  logic [12*PIPES-1:0]  span_tstrb,

  input  logic [3*PIPES-1:0]   dec_col_ready,
  input  logic [3*PIPES-1:0]   dec_col_ready_idle,
  input  logic [PIPES-1:0]     out_room,

  output logic [PIPES-1:0]     slot_valid,
  output logic [1:0]           slot_col,
  output logic [96*PIPES-1:0]  span_pixels,
  output logic [12*PIPES-1:0]  span_strb
);

  logic        running;
  logic [1:0]  column;
  logic [15:0] pixels_left;
  logic [11:0] rows_left;
  logic        admit;
  logic        group_end;
  logic        row_end;
  logic        last_slot;

  assign admit     = span_tvalid && span_tready;
  assign group_end = column == 2'd2;
  assign row_end   = group_end && (pixels_left <= 16'd3);
  assign last_slot = row_end && (rows_left == 12'd1);

  // Slot to the pipes
  assign slot_valid  = {PIPES{admit}} & cfg_pipes;
  assign slot_col    = column;
  assign span_pixels = span_tdata;
  assign span_strb   = span_tstrb;

  // Position in the job
  always_ff @(posedge clk) begin
    if (rst) begin
      running     <= 1'b0;
      column      <= 2'd0;
      pixels_left <= 16'd0;
      rows_left   <= 12'd0;
    end else if (job_setup) begin
      running     <= 1'b1;
      column      <= 2'd0;
      pixels_left <= tile_area;
      rows_left   <= cfg_rows;
    end else if (admit) begin
      column <= group_end ? 2'd0 : column + 2'd1;
      if (row_end) begin
        pixels_left <= tile_area;
        rows_left   <= rows_left - 12'd1;
      end else if (group_end) begin
        pixels_left <= pixels_left - 16'd3;
      end
      if (last_slot) begin
        running <= 1'b0;
      end
    end
  end

  // Readiness for the next cycle
  logic [1:0]         next_column;
  logic               next_running;
  logic [3*PIPES-1:0] col_ready;
  logic [PIPES-1:0]   column_ready;
  logic [PIPES-1:0]   pipe_ready;

  assign next_column  = !admit ? column : group_end ? 2'd0 : column + 2'd1;
  assign next_running = running && !(admit && last_slot);

  assign col_ready = span_tready ? dec_col_ready : dec_col_ready_idle;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      case (next_column)
        2'd0:    column_ready[p] = col_ready[3*p];
        2'd1:    column_ready[p] = col_ready[3*p + 1];
        default: column_ready[p] = col_ready[3*p + 2];
      endcase
      pipe_ready[p] = !cfg_pipes[p] || (column_ready[p] && out_room[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      span_tready <= 1'b0;
    end else begin
      span_tready <= next_running && (&pipe_ready);
    end
  end

endmodule
