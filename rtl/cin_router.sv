// Compressed input router
//
// Words from the cin port enter a two-entry register slice whose tready is a
// flop, so no path runs from a port to a port. The word at the head goes to
// the decoder input FIFO of the pipe in tdest bit 2 when that FIFO has room,
// counting the writes that its registered free count does not yet show.
// A word for a disabled pipe, or one past the pipe's last word of the job,
// is dropped and raises the tag or tile-end error. Words still in the slice
// when the job ends count as past the last word.

module cin_router #(
  parameter int PIPES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_early,

  input  logic                 job_setup,
  input  logic                 job_complete,
  input  logic [11:0]          tile_words,
  input  logic [11:0]          cfg_rows,
  input  logic [PIPES-1:0]     cfg_pipes,

  input  logic                 cin_tvalid,
  output logic                 cin_tready,
  input  logic [127:0]         cin_tdata,
  input  logic [2:0]           cin_tdest,
  input  logic                 cin_tlast,

  output logic [PIPES-1:0]     fifo_wr,
  output logic [127:0]         fifo_data,
  output logic [1:0]           fifo_col,
  output logic                 fifo_last,
  input  logic [5*PIPES-1:0]   fifo_free,

  output logic                 err_tag,
  output logic                 err_tile_end
);

  // Input slice
  logic [131:0] slice_word [2];
  logic [1:0]   slice_valid;
  logic         write_slot;
  logic         read_slot;
  logic         accept;
  logic         pop;
  logic [1:0]   slice_count;
  logic [1:0]   next_count;
  logic         open;

  assign accept      = cin_tvalid && cin_tready;
  assign slice_count = 2'(slice_valid[0]) + 2'(slice_valid[1]);
  assign next_count  = slice_count + 2'(accept) - 2'(pop);

  // The free entry loads on tready alone, so its clock gate has a flop as
  // enable. Only an accepted beat marks it valid.
  always_ff @(posedge clk) begin
    if (cin_tready) begin
      slice_word[write_slot] <= {cin_tlast, cin_tdest, cin_tdata};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_valid <= 2'b00;
      write_slot  <= 1'b0;
      read_slot   <= 1'b0;
    end else begin
      if (accept) begin
        slice_valid[write_slot] <= 1'b1;
        write_slot              <= !write_slot;
      end
      if (pop) begin
        slice_valid[read_slot] <= 1'b0;
        read_slot              <= !read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
    end else if (job_setup) begin
      open <= 1'b1;
    end else if (job_complete) begin
      open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      cin_tready <= 1'b0;
    end else begin
      cin_tready <= ((open && !job_complete) || job_setup) && (next_count != 2'd2);
    end
  end

  // Head word
  logic [127:0] head_data;
  logic         head_last;
  logic [2:0]   head_dest;
  logic         head_valid;
  logic         head_pipe;

  assign {head_last, head_dest, head_data} = slice_word[read_slot];
  assign head_valid = slice_valid[read_slot];
  assign head_pipe  = head_dest[2];

  // Words left in the job for each pipe
  logic [12:0]      row_words;
  logic [12:0]      row_left  [PIPES];
  logic [11:0]      rows_left [PIPES];
  logic [PIPES-1:0] exhausted;

  assign row_words = {tile_words, 1'b0} + 13'(tile_words);

  // Routing decision
  logic [PIPES-1:0] target;
  logic [PIPES-1:0] room;
  logic [PIPES-1:0] wr_previous;
  logic             drop_disabled;
  logic             drop_extra;
  logic             forward;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      target[p]    = head_pipe == 1'(p);
      exhausted[p] = rows_left[p] == 12'd0;
      room[p]      = fifo_free[5*p +: 5] > (5'(fifo_wr[p]) + 5'(wr_previous[p]));
    end
  end

  assign drop_disabled = head_valid && open && !(|(target & cfg_pipes));
  assign drop_extra    = head_valid && !drop_disabled && (!open || |(target & exhausted));
  assign forward       = head_valid && !drop_disabled && !drop_extra && |(target & room);
  assign pop           = drop_disabled || drop_extra || forward;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      if (rst) begin
        row_left[p]  <= 13'd0;
        rows_left[p] <= 12'd0;
      end else if (job_setup) begin
        row_left[p]  <= row_words;
        rows_left[p] <= cfg_rows;
      end else if (forward && target[p]) begin
        if (row_left[p] == 13'd1) begin
          row_left[p]  <= row_words;
          rows_left[p] <= rows_left[p] - 12'd1;
        end else begin
          row_left[p] <= row_left[p] - 13'd1;
        end
      end
    end
  end

  // FIFO write stage
  always_ff @(posedge clk) begin
    if (forward) begin
      fifo_data <= head_data;
      fifo_col  <= head_dest[1:0];
      fifo_last <= head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_wr      <= '0;
      wr_previous  <= '0;
      err_tag      <= 1'b0;
      err_tile_end <= 1'b0;
    end else begin
      fifo_wr      <= {PIPES{forward}} & target;
      wr_previous  <= fifo_wr;
      err_tag      <= drop_disabled;
      err_tile_end <= drop_extra;
    end
  end

endmodule
