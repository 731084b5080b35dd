// Compressed-surface blit engine
//
// The ring clock domain holds the register map and passes each job to the
// core by a four-phase handshake with the configuration held stable. In the
// core, the slot sequencer admits slots to the slice pipes in lock step, the
// router feeds their input FIFOs from the compressed input port, and the
// arbiter merges their output words onto the compressed output port. The
// read-return bus crosses the block through its own two register stages.

module blit_engine #(
  parameter int PIPES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,

  input  logic         span_tvalid,
  output logic         span_tready,
  input  logic [96*PIPES-1:0] span_tdata,
  input  logic [12*PIPES-1:0] span_tstrb,
  input  logic         span_tlast,

  input  logic         cin_tvalid,
  output logic         cin_tready,
  input  logic [127:0] cin_tdata,
  input  logic [2:0]   cin_tdest,
  input  logic         cin_tlast,

  output logic         cout_tvalid,
  input  logic         cout_tready,
  output logic [127:0] cout_tdata,
  output logic [2:0]   cout_tdest,
  output logic         cout_tlast,

  input  logic [255:0] rret_in_data,
  input  logic [31:0]  rret_in_side,
  output logic [255:0] rret_out_data,
  output logic [31:0]  rret_out_side,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [1:0]   ring_in_cmd,
  input  logic [3:0]   ring_in_hop,
  input  logic [7:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [1:0]   ring_out_cmd,
  output logic [3:0]   ring_out_hop,
  output logic [7:0]   ring_out_addr,
  output logic [31:0]  ring_out_data,

  output logic [16:0]  scan_out
);

  // Scan chains are stitched after placement, and span_tlast is not checked.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] unused_inputs;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_inputs = {scan_in, span_tlast};
  assign scan_out      = '0;

  // Resets
  logic core_rst;
  logic core_rst_early;
  logic ring_rst;
  logic ring_rst_early;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_early (core_rst_early),
    .rst       (core_rst)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .rst_early (ring_rst_early),
    .rst       (ring_rst)
  );

  // Ring node and registers
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [11:0] reg_wdata;
  logic [31:0] reg_rdata;

  ring_node u_ring_node (
    .clk       (ring_clk),
    .rst       (ring_rst),
    .rst_early (ring_rst_early),
    .in_valid  (ring_in_valid),
    .in_cmd    (ring_in_cmd),
    .in_hop    (ring_in_hop),
    .in_addr   (ring_in_addr),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_cmd   (ring_out_cmd),
    .out_hop   (ring_out_hop),
    .out_addr  (ring_out_addr),
    .out_data  (ring_out_data),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  logic [1:0]  ring_pipes;
  logic [4:0]  ring_op;
  logic [7:0]  ring_w;
  logic [7:0]  ring_h;
  logic [11:0] ring_rows;
  logic        start_request;
  logic        reset_seen;
  logic        core_ack;
  logic        core_reset_flag;
  logic        core_err_tag;
  logic        core_err_tile_end;
  logic [63:0] core_signature;

  ring_registers #(.PIPES(PIPES)) u_ring_regs (
    .clk               (ring_clk),
    .rst               (ring_rst),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .job_pipes         (ring_pipes),
    .job_op            (ring_op),
    .job_w             (ring_w),
    .job_h             (ring_h),
    .job_rows          (ring_rows),
    .start_request     (start_request),
    .reset_seen        (reset_seen),
    .core_ack          (core_ack),
    .core_reset_flag   (core_reset_flag),
    .core_err_tag      (core_err_tag),
    .core_err_tile_end (core_err_tile_end),
    .core_signature    (core_signature)
  );

  // Core handshake and job control
  logic             start;
  logic             job_start;
  logic             job_setup;
  logic             job_complete;
  logic [PIPES-1:0] cfg_pipes;
  logic [4:0]       cfg_op;
  logic [7:0]       cfg_w;
  logic [7:0]       cfg_h;
  logic [11:0]      cfg_rows;
  logic [15:0]      tile_area;
  logic [PIPES-1:0] pipe_clock_enable;
  logic [PIPES-1:0] pipe_done;
  logic             cout_idle;
  logic             err_tag;
  logic             err_tile_end;

  core_handshake u_handshake (
    .clk               (clk),
    .rst               (core_rst),
    .start_request     (start_request),
    .reset_seen        (reset_seen),
    .job_complete      (job_complete),
    .err_tag           (err_tag),
    .err_tile_end      (err_tile_end),
    .start             (start),
    .core_ack          (core_ack),
    .core_reset_flag   (core_reset_flag),
    .core_err_tag      (core_err_tag),
    .core_err_tile_end (core_err_tile_end)
  );

  job_control #(.PIPES(PIPES)) u_job (
    .clk               (clk),
    .rst               (core_rst),
    .start             (start),
    .ring_pipes        (ring_pipes[PIPES-1:0]),
    .ring_op           (ring_op),
    .ring_w            (ring_w),
    .ring_h            (ring_h),
    .ring_rows         (ring_rows),
    .pipe_done         (pipe_done),
    .cout_idle         (cout_idle),
    .job_start         (job_start),
    .job_setup         (job_setup),
    .job_complete      (job_complete),
    .cfg_pipes         (cfg_pipes),
    .cfg_op            (cfg_op),
    .cfg_w             (cfg_w),
    .cfg_h             (cfg_h),
    .cfg_rows          (cfg_rows),
    .tile_area         (tile_area),
    .pipe_clock_enable (pipe_clock_enable)
  );

  // Slot sequencer
  logic [PIPES-1:0]    slot_valid;
  logic [1:0]          slot_col;
  logic [96*PIPES-1:0] span_pixels;
  logic [12*PIPES-1:0] span_strb;
  logic [3*PIPES-1:0]  dec_col_ready;
  logic [3*PIPES-1:0]  dec_col_ready_idle;
  logic [PIPES-1:0]    out_room;

  slot_sequencer #(.PIPES(PIPES)) u_sequencer (
    .clk                (clk),
    .rst                (core_rst),
    .rst_early          (core_rst_early),
    .job_setup          (job_setup),
    .tile_area          (tile_area),
    .cfg_rows           (cfg_rows),
    .cfg_pipes          (cfg_pipes),
    .span_tvalid        (span_tvalid),
    .span_tready        (span_tready),
    .span_tdata         (span_tdata),
    .span_tstrb         (span_tstrb),
    .dec_col_ready      (dec_col_ready),
    .dec_col_ready_idle (dec_col_ready_idle),
    .out_room           (out_room),
    .slot_valid         (slot_valid),
    .slot_col           (slot_col),
    .span_pixels        (span_pixels),
    .span_strb          (span_strb)
  );

  // Compressed input router
  logic [PIPES-1:0]   fifo_wr;
  logic [127:0]       fifo_data;
  logic [1:0]         fifo_col;
  logic               fifo_last;
  logic [5*PIPES-1:0] fifo_free;
  logic               router_err_tag;
  logic               router_err_tile_end;

  cin_router #(.PIPES(PIPES)) u_router (
    .clk          (clk),
    .rst          (core_rst),
    .rst_early    (core_rst_early),
    .job_setup    (job_setup),
    .job_complete (job_complete),
    .tile_words   (tile_area[15:4]),
    .cfg_rows     (cfg_rows),
    .cfg_pipes    (cfg_pipes),
    .cin_tvalid   (cin_tvalid),
    .cin_tready   (cin_tready),
    .cin_tdata    (cin_tdata),
    .cin_tdest    (cin_tdest),
    .cin_tlast    (cin_tlast),
    .fifo_wr      (fifo_wr),
    .fifo_data    (fifo_data),
    .fifo_col     (fifo_col),
    .fifo_last    (fifo_last),
    .fifo_free    (fifo_free),
    .err_tag      (router_err_tag),
    .err_tile_end (router_err_tile_end)
  );

  // Slice pipes
  // Two pipes need room for the lead of one pipe's demand over the other's. A
  // lone pipe has no lead, so its FIFO holds only the three words in flight at
  // the port and the three kept for its aligners' fetch.
  localparam int FIFO_DEPTH = (PIPES == 1) ? 6 : 24;

  logic [PIPES-1:0]     pipe_err_tag;
  logic [PIPES-1:0]     pipe_err_tile_end;
  logic [PIPES-1:0]     ob_valid;
  logic [PIPES-1:0]     ob_ready;
  logic [128*PIPES-1:0] ob_data;
  logic [2*PIPES-1:0]   ob_col;
  logic [PIPES-1:0]     ob_last;

  for (genvar p = 0; p < PIPES; p++) begin : u_pipe
    // A pipe without a job sees its FIFO write bus held at zero, so its entry
    // flops do not follow the words of the other pipe. The router forwards no
    // word to such a pipe, and cfg_pipes changes only between jobs.
    logic [127:0] fifo_data_held;
    logic [1:0]   fifo_col_held;
    logic         fifo_last_held;

    assign fifo_data_held = fifo_data & {128{cfg_pipes[p]}};
    assign fifo_col_held  = fifo_col & {2{cfg_pipes[p]}};
    assign fifo_last_held = fifo_last && cfg_pipes[p];

    fifo_write_has_job: assert property (@(posedge clk) disable iff (core_rst)
        fifo_wr[p] |-> cfg_pipes[p]);

    fifo_bus_zero_without_job: assert property (@(posedge clk) disable iff (core_rst)
        !cfg_pipes[p] |-> fifo_data_held == '0 && fifo_col_held == '0 && !fifo_last_held);

    slice_pipe #(.FIFO_DEPTH(FIFO_DEPTH)) u_slice (
      .clk                (clk),
      .rst                (core_rst),
      .scan_en            (scan_en),
      .pipe_clock_enable  (pipe_clock_enable[p]),
      .job_start          (job_start),
      .cfg_w              (cfg_w),
      .cfg_h              (cfg_h),
      .cfg_rows           (cfg_rows),
      .cfg_op             (cfg_op),
      .slot_valid         (slot_valid[p]),
      .slot_col           (slot_col),
      .span_valid         (slot_valid[p]),
      .span_pixels        (span_pixels[96*p +: 96]),
      .span_strb          (span_strb[12*p +: 12]),
      .dec_col_ready      (dec_col_ready[3*p +: 3]),
      .dec_col_ready_idle (dec_col_ready_idle[3*p +: 3]),
      .out_room           (out_room[p]),
      .pipe_done          (pipe_done[p]),
      .fifo_wr            (fifo_wr[p]),
      .fifo_data          (fifo_data_held),
      .fifo_col           (fifo_col_held),
      .fifo_last          (fifo_last_held),
      .fifo_free          (fifo_free[5*p +: 5]),
      .err_tag            (pipe_err_tag[p]),
      .err_tile_end       (pipe_err_tile_end[p]),
      .ob_valid           (ob_valid[p]),
      .ob_ready           (ob_ready[p]),
      .ob_data            (ob_data[128*p +: 128]),
      .ob_col             (ob_col[2*p +: 2]),
      .ob_last            (ob_last[p])
    );
  end

  // Errors of the job's pipes only, because a stopped pipe holds its outputs
  assign err_tag      = router_err_tag || |(pipe_err_tag & cfg_pipes);
  assign err_tile_end = router_err_tile_end || |(pipe_err_tile_end & cfg_pipes);

  // Compressed output arbiter
  cout_arbiter #(.PIPES(PIPES)) u_arbiter (
    .clk         (clk),
    .rst         (core_rst),
    .rst_early   (core_rst_early),
    .ob_valid    (ob_valid),
    .ob_ready    (ob_ready),
    .ob_data     (ob_data),
    .ob_col      (ob_col),
    .ob_last     (ob_last),
    .cout_tvalid (cout_tvalid),
    .cout_tready (cout_tready),
    .cout_tdata  (cout_tdata),
    .cout_tdest  (cout_tdest),
    .cout_tlast  (cout_tlast),
    .cout_idle   (cout_idle)
  );

  // Output signatures, taken from the port register as the words leave
  // A build with one pipe reads 0 in SIGNATURE1, as a pipe without words does.
  logic [32*PIPES-1:0] pipe_signature;

  out_signature #(.PIPES(PIPES)) u_signature (
    .clk         (clk),
    .job_start   (job_start),
    .cout_tvalid (cout_tvalid),
    .cout_tready (cout_tready),
    .cout_tdata  (cout_tdata),
    .cout_pipe   (cout_tdest[2]),
    .signature   (pipe_signature)
  );

  assign core_signature = 64'(pipe_signature);

  // The ring copies the signatures while the acknowledge is high, with no
  // synchronizer on the data, so they must hold until the next start.
  logic signature_holding;

  always_ff @(posedge clk) begin
    if (core_rst || job_start) begin
      signature_holding <= 1'b0;
    end else if (core_ack) begin
      signature_holding <= 1'b1;
    end
  end

  signature_held_to_start: assert property (@(posedge clk) disable iff (core_rst)
      (core_ack || signature_holding) && !job_start |=> $stable(core_signature));

  // Read-return pass-through
  passthrough u_passthrough (
    .clk      (clk),
    .in_data  (rret_in_data),
    .in_side  (rret_in_side),
    .out_data (rret_out_data),
    .out_side (rret_out_side)
  );

endmodule
