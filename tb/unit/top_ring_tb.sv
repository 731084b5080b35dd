// Ring node and register map unit testbench
`timescale 1ns / 1ps

module top_ring_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_early;
  logic        rst;

  logic        in_valid = 1'b0;
  logic [1:0]  in_cmd = '0;
  logic [3:0]  in_hop = '0;
  logic [7:0]  in_addr = '0;
  logic [31:0] in_data = '0;
  logic        out_valid;
  logic [1:0]  out_cmd;
  logic [3:0]  out_hop;
  logic [7:0]  out_addr;
  logic [31:0] out_data;

  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [11:0] reg_wdata;
  logic [31:0] reg_rdata;

  logic [1:0]  cfg_pipes;
  logic [4:0]  cfg_op;
  logic [7:0]  cfg_w;
  logic [7:0]  cfg_h;
  logic [11:0] cfg_rows;
  logic        start_request;
  logic        reset_seen;
  logic        core_ack = 1'b0;
  logic        core_reset_flag = 1'b0;
  logic        core_err_tag = 1'b0;
  logic        core_err_tile_end = 1'b0;
  logic [63:0] core_signature = '0;

  int errors = 0;

  always #2.5 clk = ~clk;

  reset_sync u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_early (rst_early),
    .rst       (rst)
  );

  ring_node u_node (
    .clk       (clk),
    .rst       (rst),
    .rst_early (rst_early),
    .in_valid  (in_valid),
    .in_cmd    (in_cmd),
    .in_hop    (in_hop),
    .in_addr   (in_addr),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_cmd   (out_cmd),
    .out_hop   (out_hop),
    .out_addr  (out_addr),
    .out_data  (out_data),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  ring_registers u_regs (
    .clk               (clk),
    .rst               (rst),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .job_pipes         (cfg_pipes),
    .job_op            (cfg_op),
    .job_w             (cfg_w),
    .job_h             (cfg_h),
    .job_rows          (cfg_rows),
    .start_request     (start_request),
    .reset_seen        (reset_seen),
    .core_ack          (core_ack),
    .core_reset_flag   (core_reset_flag),
    .core_err_tag      (core_err_tag),
    .core_err_tile_end (core_err_tile_end),
    .core_signature    (core_signature)
  );

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  // One word through the node
  task automatic transfer(input logic [1:0] cmd, input logic [3:0] hop, input logic [7:0] addr,
                          input logic [31:0] data, output logic valid, output logic [1:0] cmd_out,
                          output logic [3:0] hop_out, output logic [31:0] data_out);
    @(negedge clk);
    in_valid = 1'b1;
    in_cmd   = cmd;
    in_hop   = hop;
    in_addr  = addr;
    in_data  = data;
    @(negedge clk);
    in_valid = 1'b0;
    valid    = out_valid;
    cmd_out  = out_cmd;
    hop_out  = out_hop;
    data_out = out_data;
    check(out_addr == addr, "address forwarded");
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] data);
    logic        valid;
    logic [1:0]  cmd;
    logic [3:0]  hop;
    logic [31:0] value;
    transfer(2'd1, 4'd0, addr, data, valid, cmd, hop, value);
    check(valid && cmd == 2'd3 && hop == 4'd15 && value == data, $sformatf("write response at %02x", addr));
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic        valid;
    logic [1:0]  cmd;
    logic [3:0]  hop;
    logic [31:0] value;
    transfer(2'd2, 4'd0, addr, 32'hDEAD_BEEF, valid, cmd, hop, value);
    check(valid && cmd == 2'd3 && hop == 4'd15, $sformatf("read response at %02x", addr));
    check(value == expected, $sformatf("%s: %02x reads %08x, expected %08x", what, addr, value, expected));
  endtask

  task automatic configure(input logic [1:0] pipes, input logic [7:0] w, input logic [7:0] h, input logic [11:0] rows);
    write_register(8'h04, {30'd0, pipes});
    write_register(8'h05, 32'h10);
    write_register(8'h06, {24'd0, w});
    write_register(8'h07, {24'd0, h});
    write_register(8'h08, {20'd0, rows});
  endtask

  logic        valid;
  logic [1:0]  cmd;
  logic [3:0]  hop;
  logic [31:0] value;

  initial begin
    // Forwarding and dropping in reset
    repeat (4) @(posedge clk);
    for (int i = 0; i < 200; i++) begin
      logic [1:0]  c;
      logic [3:0]  h;
      logic [31:0] d;
      c = 2'($urandom_range(3));
      h = 4'($urandom_range(15));
      d = $urandom();
      transfer(c, h, 8'($urandom_range(255)), d, valid, cmd, hop, value);
      if (h == 4'd0 && (c == 2'd1 || c == 2'd2)) begin
        check(!valid, "word for this node dropped in reset");
      end else begin
        check(valid && cmd == c && hop == h - 4'd1 && value == d, "word forwarded in reset");
      end
    end
    check(!start_request, "no request in reset");

    // Registers after reset, from the first cycles on
    @(negedge clk);
    rst_n = 1'b1;
    for (int tries = 0; tries < 8; tries++) begin
      transfer(2'd2, 4'd0, 8'h00, 32'd0, valid, cmd, hop, value);
      if (valid) break;
    end
    check(valid && value == 32'h424C_5402, "ID after reset");
    for (int addr = 2; addr <= 10; addr++) begin
      expect_register(8'(addr), 32'd0, "after reset");
    end

    // Serving and forwarding out of reset
    for (int i = 0; i < 100; i++) begin
      logic [1:0]  c;
      logic [3:0]  h;
      logic [31:0] d;
      c = 2'($urandom_range(3));
      h = 4'($urandom_range(1, 15));
      d = $urandom();
      transfer(c, h, 8'h04, d, valid, cmd, hop, value);
      check(valid && cmd == c && hop == h - 4'd1 && value == d, "word forwarded");
    end
    transfer(2'd0, 4'd0, 8'h04, 32'h3, valid, cmd, hop, value);
    check(valid && cmd == 2'd0 && hop == 4'd15, "empty word with hop 0 forwarded");
    transfer(2'd3, 4'd0, 8'h04, 32'h3, valid, cmd, hop, value);
    check(valid && cmd == 2'd3 && hop == 4'd15 && value == 32'h3, "response with hop 0 forwarded");
    expect_register(8'h04, 32'd0, "PIPES after passing words");

    // Read and write
    write_register(8'h00, 32'hFFFF_FFFF);
    expect_register(8'h00, 32'h424C_5402, "ID after a write");
    write_register(8'h04, 32'hFFFF_FFFF);
    expect_register(8'h04, 32'h3, "PIPES");
    write_register(8'h05, 32'hFFFF_FFFF);
    expect_register(8'h05, 32'h1F, "OP");
    write_register(8'h06, 32'hFFFF_FFFF);
    expect_register(8'h06, 32'hFF, "WIDTH");
    write_register(8'h07, 32'hFFFF_FFFF);
    expect_register(8'h07, 32'hFF, "HEIGHT");
    write_register(8'h08, 32'hFFFF_FFFF);
    expect_register(8'h08, 32'hFFF, "ROWS");
    for (int addr = 11; addr < 256; addr += 37) begin
      write_register(8'(addr), 32'hFFFF_FFFF);
      expect_register(8'(addr), 32'd0, "unused address");
    end
    expect_register(8'h01, 32'd0, "CONTROL reads 0");
    expect_register(8'h03, 32'd0, "no error after writes");

    // Illegal geometries
    configure(2'd3, 8'd23, 8'd4, 12'd1);
    write_register(8'h01, 32'd1);
    expect_register(8'h03, 32'h4, "W = 23");
    write_register(8'h03, 32'h4);
    expect_register(8'h03, 32'h0, "geometry error cleared");
    configure(2'd3, 8'd24, 8'd2, 12'd1);
    write_register(8'h01, 32'd1);
    expect_register(8'h03, 32'h4, "W x H = 48");
    write_register(8'h03, 32'h4);
    configure(2'd3, 8'd25, 8'd8, 12'd1);
    write_register(8'h01, 32'd1);
    expect_register(8'h03, 32'h4, "W x H not a multiple of 16");
    write_register(8'h03, 32'h4);
    configure(2'd0, 8'd24, 8'd4, 12'd1);
    write_register(8'h01, 32'd1);
    expect_register(8'h03, 32'h4, "no pipe");
    write_register(8'h03, 32'h4);
    configure(2'd3, 8'd24, 8'd4, 12'd0);
    write_register(8'h01, 32'd1);
    expect_register(8'h03, 32'h4, "no row");
    write_register(8'h03, 32'h4);
    check(!start_request, "no request for an illegal geometry");

    // Accepted start and the handshake
    configure(2'd3, 8'd128, 8'd8, 12'd4);
    write_register(8'h01, 32'd1);
    check(start_request, "request after a start");
    expect_register(8'h02, 32'h1, "busy");
    write_register(8'h06, 32'd64);
    expect_register(8'h06, 32'd128, "WIDTH kept while busy");
    expect_register(8'h03, 32'h8, "write while busy");
    write_register(8'h01, 32'd1);
    expect_register(8'h03, 32'h8, "start while busy");
    write_register(8'h03, 32'h8);
    core_signature = 64'h0123_4567_89AB_CDEF;
    expect_register(8'h09, 32'd0, "SIGNATURE0 before the acknowledge");
    core_ack = 1'b1;
    repeat (4) @(posedge clk);
    check(!start_request, "request lowered on the acknowledge");
    expect_register(8'h02, 32'h1, "busy until the acknowledge falls");
    expect_register(8'h09, 32'h89AB_CDEF, "SIGNATURE0 taken on the acknowledge");
    expect_register(8'h0A, 32'h0123_4567, "SIGNATURE1 taken on the acknowledge");
    core_signature = 64'hFEDC_BA98_7654_3210;
    core_ack = 1'b0;
    repeat (4) @(posedge clk);
    expect_register(8'h02, 32'h2, "done");
    expect_register(8'h09, 32'h89AB_CDEF, "SIGNATURE0 held after the acknowledge");
    expect_register(8'h0A, 32'h0123_4567, "SIGNATURE1 held after the acknowledge");
    write_register(8'h09, 32'hFFFF_FFFF);
    write_register(8'h0A, 32'hFFFF_FFFF);
    expect_register(8'h09, 32'h89AB_CDEF, "SIGNATURE0 after a write");
    expect_register(8'h0A, 32'h0123_4567, "SIGNATURE1 after a write");

    // Core errors arrive as levels
    core_err_tag = 1'b1;
    repeat (4) @(posedge clk);
    expect_register(8'h03, 32'h1, "tag error");
    write_register(8'h01, 32'd1);
    check(!start_request, "no start with an error");
    expect_register(8'h03, 32'h21, "start with an error sets bit 5");
    expect_register(8'h02, 32'h0, "done cleared by a refused start");
    write_register(8'h03, 32'h21);
    expect_register(8'h03, 32'h0, "tag error cleared while the level stays");
    core_err_tag      = 1'b0;
    core_err_tile_end = 1'b1;
    repeat (4) @(posedge clk);
    expect_register(8'h03, 32'h2, "tile-end error");
    core_err_tile_end = 1'b0;
    write_register(8'h03, 32'h1F);

    // Core reset during a job
    write_register(8'h01, 32'd1);
    check(start_request, "request for the second job");
    expect_register(8'h02, 32'h0000_0001, "busy, second job");
    core_reset_flag = 1'b1;
    repeat (4) @(posedge clk);
    check(!start_request, "request withdrawn in a core reset");
    check(reset_seen, "core reset answered");
    expect_register(8'h02, 32'h4, "core in reset");
    expect_register(8'h03, 32'h10, "start-during-reset error");
    write_register(8'h03, 32'h1F);
    write_register(8'h01, 32'd1);
    expect_register(8'h03, 32'h10, "start in a core reset");
    check(!start_request, "no request in a core reset");
    core_reset_flag = 1'b0;
    repeat (4) @(posedge clk);
    check(!reset_seen, "answer lowered");
    write_register(8'h03, 32'h1F);
    write_register(8'h01, 32'd1);
    check(start_request, "start after the core reset");

    // Acknowledge and core reset seen together: the job is aborted and not taken
    core_signature  = 64'h5555_6666_7777_8888;
    core_ack        = 1'b1;
    core_reset_flag = 1'b1;
    repeat (4) @(posedge clk);
    check(!start_request, "request withdrawn with the acknowledge in a core reset");
    expect_register(8'h03, 32'h10, "start-during-reset error with the acknowledge");
    expect_register(8'h09, 32'h89AB_CDEF, "SIGNATURE0 kept in an aborted job");
    expect_register(8'h0A, 32'h0123_4567, "SIGNATURE1 kept in an aborted job");
    core_ack        = 1'b0;
    core_reset_flag = 1'b0;
    repeat (4) @(posedge clk);
    write_register(8'h03, 32'h1F);

    // A completed job replaces the signatures
    write_register(8'h01, 32'd1);
    check(start_request, "start after the aborted job");
    core_ack = 1'b1;
    repeat (4) @(posedge clk);
    core_signature = '0;
    core_ack = 1'b0;
    repeat (4) @(posedge clk);
    expect_register(8'h02, 32'h2, "done after the aborted job");
    expect_register(8'h09, 32'h7777_8888, "SIGNATURE0 of the next job");
    expect_register(8'h0A, 32'h5555_6666, "SIGNATURE1 of the next job");
    write_register(8'h01, 32'd1);
    check(start_request, "start before the ring reset");

    // Ring reset withdraws the request and clears the registers
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    check(!start_request, "request withdrawn in a ring reset");
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    for (int addr = 2; addr <= 10; addr++) begin
      expect_register(8'(addr), 32'd0, "after a ring reset");
    end

    // Start refused for an error bit, and bit 5 cleared only by itself
    configure(2'd3, 8'd128, 8'd8, 12'd4);
    core_err_tag = 1'b1;
    repeat (4) @(posedge clk);
    write_register(8'h01, 32'd1);
    check(!start_request, "no start with the tag error set");
    expect_register(8'h03, 32'h21, "start with the tag error set");
    write_register(8'h03, 32'h1F);
    expect_register(8'h03, 32'h20, "bit 5 after a write of 0x1F");
    write_register(8'h01, 32'd1);
    check(!start_request, "no start with bit 5 set");
    expect_register(8'h03, 32'h20, "start with bit 5 set");
    write_register(8'h03, 32'h20);
    expect_register(8'h03, 32'h0, "bit 5 cleared");
    core_err_tag = 1'b0;
    repeat (4) @(posedge clk);

    // Core error arriving on the edge of its clear
    // The level is raised before edge 1 and sets the error on edge 3, where
    // the write lands.
    @(negedge clk);
    core_err_tag = 1'b1;
    @(negedge clk);
    write_register(8'h03, 32'h1);
    expect_register(8'h03, 32'h1, "tag error arriving with its clear");
    write_register(8'h03, 32'h1);
    expect_register(8'h03, 32'h0, "tag error cleared after it arrived");
    core_err_tag = 1'b0;
    repeat (4) @(posedge clk);

    // Start on the edge on which a core error arrives
    @(negedge clk);
    core_err_tile_end = 1'b1;
    @(negedge clk);
    write_register(8'h01, 32'd1);
    check(start_request, "start on the edge of a tile-end error");
    expect_register(8'h03, 32'h2, "start on the edge of a tile-end error");
    core_ack = 1'b1;
    repeat (4) @(posedge clk);
    core_ack = 1'b0;
    core_err_tile_end = 1'b0;
    repeat (4) @(posedge clk);
    expect_register(8'h02, 32'h2, "done after a start on the edge of a tile-end error");

    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
