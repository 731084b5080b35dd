// Register map of the blit engine in the ring clock domain
//
// An accepted start copies the job registers into a held set, which crosses
// into the core as data qualified by start_request. The request is lowered
// once the core acknowledges, and busy falls and done is set when the
// acknowledge has fallen again. Every start that finds the block idle clears
// done, accepted or not, and one refused for a pending error sets an error bit
// of its own. Core status (acknowledge, core reset, tag and tile-end errors)
// arrives as levels through two-flop synchronizers. The output signatures are
// copied from the core when the acknowledge is seen.

module ring_registers #(
  parameter int PIPES = 2
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [11:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic [1:0]  job_pipes,
  output logic [4:0]  job_op,
  output logic [7:0]  job_w,
  output logic [7:0]  job_h,
  output logic [11:0] job_rows,
  output logic        start_request,
  output logic        reset_seen,

  input  logic        core_ack,
  input  logic        core_reset_flag,
  input  logic        core_err_tag,
  input  logic        core_err_tile_end,
  input  logic [63:0] core_signature
);

  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS  = 8'h02;
  localparam logic [7:0] ADDR_ERROR   = 8'h03;
  localparam logic [7:0] ADDR_PIPES   = 8'h04;
  localparam logic [7:0] ADDR_OP      = 8'h05;
  localparam logic [7:0] ADDR_WIDTH   = 8'h06;
  localparam logic [7:0] ADDR_HEIGHT  = 8'h07;
  localparam logic [7:0] ADDR_ROWS    = 8'h08;
  localparam logic [7:0] ADDR_SIGNATURE0 = 8'h09;
  localparam logic [7:0] ADDR_SIGNATURE1 = 8'h0A;

  localparam logic [31:0] ID_VALUE = 32'h424C_5402;

  localparam int ERR_TAG           = 0;
  localparam int ERR_TILE_END      = 1;
  localparam int ERR_GEOMETRY      = 2;
  localparam int ERR_WRITE_BUSY    = 3;
  localparam int ERR_START_RESET   = 4;
  localparam int ERR_START_REFUSED = 5;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } handshake_t;

  handshake_t  state;
  logic        done;
  logic [5:0]  error;
  logic [1:0]  cfg_pipes;
  logic [4:0]  cfg_op;
  logic [7:0]  cfg_w;
  logic [7:0]  cfg_h;
  logic [11:0] cfg_rows;

  // Core status
  logic ack_sync;
  logic core_reset_sync;
  logic tag_sync;
  logic tile_end_sync;
  logic tag_last;
  logic tile_end_last;

  sync_2ff #(.WIDTH(4)) u_sync_core_status (
    .clk (clk),
    .d   ({core_ack, core_reset_flag, core_err_tag, core_err_tile_end}),
    .q   ({ack_sync, core_reset_sync, tag_sync, tile_end_sync})
  );

  // The acknowledge of the core reset mirrors the synchronized flag without
  // reset, so that a core reset is answered while the ring is in reset too.
  always_ff @(posedge clk) begin
    reset_seen    <= core_reset_sync;
    tag_last      <= tag_sync;
    tile_end_last <= tile_end_sync;
  end

  // Geometry check
  // A one-pipe build refuses a job for pipe 1 as a bad geometry. Run, it would
  // leave pipe 1's words unread at the input port (0b10) or drop them with a
  // tag error (0b11).
  logic pipe_absent;

  assign pipe_absent = (PIPES == 1) && cfg_pipes[1];

  logic [15:0] area;
  logic        geometry_legal;

  assign area = cfg_w * cfg_h;

  assign geometry_legal = (cfg_w >= 8'd24) && (cfg_w <= 8'd128) && (cfg_h != 8'd0)
                       && (area[3:0] == 4'd0) && (area >= 16'd49)
                       && (cfg_rows != 12'd0) && (cfg_pipes != 2'd0) && !pipe_absent;

  // Write decode
  logic busy;
  logic write_control;
  logic write_error;
  logic write_job;
  logic start_write;
  logic start_accept;

  assign busy          = (state != IDLE) || ack_sync;
  assign write_control = reg_write && (reg_addr == ADDR_CONTROL);
  assign write_error   = reg_write && (reg_addr == ADDR_ERROR);
  assign write_job     = reg_write && (reg_addr >= ADDR_PIPES) && (reg_addr <= ADDR_ROWS);
  assign start_write   = write_control && reg_wdata[0];
  assign start_accept  = start_write && !busy && (error == 6'd0) && geometry_legal && !core_reset_sync;

  // Job registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_pipes <= '0;
      cfg_op    <= '0;
      cfg_w     <= '0;
      cfg_h     <= '0;
      cfg_rows  <= '0;
    end else if (write_job && !busy) begin
      if (reg_addr == ADDR_PIPES)  cfg_pipes <= reg_wdata[1:0];
      if (reg_addr == ADDR_OP)     cfg_op    <= reg_wdata[4:0];
      if (reg_addr == ADDR_WIDTH)  cfg_w     <= reg_wdata[7:0];
      if (reg_addr == ADDR_HEIGHT) cfg_h     <= reg_wdata[7:0];
      if (reg_addr == ADDR_ROWS)   cfg_rows  <= reg_wdata[11:0];
    end
  end

  // Held copy for the core
  // The copy has no reset and loads only on an accepted start, so a ring
  // reset cannot change it while the core may still be capturing it.
  always_ff @(posedge clk) begin
    if (start_accept) begin
      job_pipes <= cfg_pipes;
      job_op    <= cfg_op;
      job_w     <= cfg_w;
      job_h     <= cfg_h;
      job_rows  <= cfg_rows;
    end
  end

  // Start handshake
  logic abort;

  assign abort = (state == REQUEST) && core_reset_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      start_request <= 1'b0;
      done          <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_write && !busy) begin
            done <= 1'b0;
          end
          if (start_accept) begin
            state         <= REQUEST;
            start_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (abort || ack_sync) begin
            state         <= abort ? IDLE : RELEASE;
            start_request <= 1'b0;
          end
        end
        default: begin
          if (!ack_sync) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

  // Output signatures
  // The copy is taken on the step from REQUEST to RELEASE, so a job that a
  // ring reset or a core reset interrupted leaves the last values in place.
  logic        signature_capture;
  logic [63:0] signature;

  assign signature_capture = (state == REQUEST) && ack_sync && !abort;

  signature_registers #(.PIPES(2)) u_signature_regs (
    .clk            (clk),
    .rst            (rst),
    .capture        (signature_capture),
    .core_signature (core_signature),
    .signature      (signature)
  );

  // Error bits
  logic [5:0] error_set;
  logic [5:0] error_clear;

  always_comb begin
    error_set                    = '0;
    error_set[ERR_TAG]           = tag_sync && !tag_last;
    error_set[ERR_TILE_END]      = tile_end_sync && !tile_end_last;
    error_set[ERR_GEOMETRY]      = start_write && !busy && (error == 6'd0) && !geometry_legal;
    error_set[ERR_WRITE_BUSY]    = (start_write || write_job) && busy;
    error_set[ERR_START_RESET]   = abort
                                || (start_write && !busy && (error == 6'd0) && geometry_legal && core_reset_sync);
    error_set[ERR_START_REFUSED] = start_write && !busy && (error != 6'd0);
  end

  assign error_clear = write_error ? reg_wdata[5:0] : 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      error <= '0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  // Read data
  always_comb begin
    case (reg_addr)
      ADDR_ID:     reg_rdata = ID_VALUE;
      ADDR_STATUS: reg_rdata = {29'd0, core_reset_sync, done, busy};
      ADDR_ERROR:  reg_rdata = {26'd0, error};
      ADDR_PIPES:  reg_rdata = {29'd0, PIPES == 1, cfg_pipes};
      ADDR_OP:     reg_rdata = {27'd0, cfg_op};
      ADDR_WIDTH:  reg_rdata = {24'd0, cfg_w};
      ADDR_HEIGHT: reg_rdata = {24'd0, cfg_h};
      ADDR_ROWS:   reg_rdata = {20'd0, cfg_rows};
      ADDR_SIGNATURE0: reg_rdata = signature[31:0];
      ADDR_SIGNATURE1: reg_rdata = signature[63:32];
      default:     reg_rdata = 32'd0;
    endcase
  end

endmodule
