// Register ring host with this block as the only node
module ring_host (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [1:0]  ring_in_cmd,
  output logic [3:0]  ring_in_hop,
  output logic [7:0]  ring_in_addr,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [1:0]  ring_out_cmd,
  input  logic [3:0]  ring_out_hop,
  input  logic [7:0]  ring_out_addr,
  input  logic [31:0] ring_out_data
);
  import bench_pkg::*;

  // Edges of certain reset state. A node may still be in reset a few edges
  // after ring_rst_n rises, and may still serve a word in the first two edges
  // after it falls, because both edges pass through the reset pipeline.
  localparam int EDGES_SURELY_IN_RESET  = 3;
  localparam int EDGES_SURELY_OUT_RESET = 6;

  ring_word_t captured;
  int         edges_low;
  int         edges_high;
  int         captured_low;
  int         captured_high;
  int         primed;
  int         served_words;
  int         dropped_words;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_cmd   = CMD_NONE;
    ring_in_hop   = 4'd0;
    ring_in_addr  = 8'd0;
    ring_in_data  = 32'd0;
    edges_low     = 0;
    edges_high    = 0;
    captured_low  = 0;
    captured_high = 0;
    primed        = 0;
    served_words  = 0;
    dropped_words = 0;
    captured      = '0;
  end

  function automatic bit served_here(ring_word_t word);
    return word.hop == 4'd0 && (word.cmd == CMD_WRITE || word.cmd == CMD_READ);
  endfunction

  // Output rules
  // ring_out is sampled one edge after the node captured ring_in.
  always @(posedge ring_clk) begin
    if (primed >= 2) begin
      if (!captured.valid) begin
        if (ring_out_valid) begin
          fail("ring word out with no word in");
        end
      end else if (!served_here(captured)) begin
        if (!ring_out_valid || ring_out_cmd != captured.cmd || ring_out_hop != captured.hop - 4'd1
            || ring_out_addr != captured.addr || ring_out_data != captured.data) begin
          fail($sformatf("forwarded ring word %0d/%0d/%02x/%08x left as %0d/%0d/%0d/%02x/%08x",
                         captured.cmd, captured.hop, captured.addr, captured.data,
                         ring_out_valid, ring_out_cmd, ring_out_hop, ring_out_addr, ring_out_data));
        end
      end else if (!ring_out_valid) begin
        dropped_words++;
        if (captured_high >= EDGES_SURELY_OUT_RESET) begin
          fail($sformatf("ring word %0d/%02x dropped out of reset", captured.cmd, captured.addr));
        end
      end else begin
        served_words++;
        if (captured_low >= EDGES_SURELY_IN_RESET) begin
          fail($sformatf("ring word %0d/%02x served in reset", captured.cmd, captured.addr));
        end
        if (ring_out_cmd != CMD_RESPONSE || ring_out_hop != 4'd15 || ring_out_addr != captured.addr
            || (captured.cmd == CMD_WRITE && ring_out_data != captured.data)) begin
          fail($sformatf("served ring word %0d/%02x/%08x left as %0d/%0d/%02x/%08x",
                         captured.cmd, captured.addr, captured.data,
                         ring_out_cmd, ring_out_hop, ring_out_addr, ring_out_data));
        end
      end
    end

    if (ring_rst_n) begin
      edges_high = edges_high + 1;
      edges_low  = 0;
    end else begin
      edges_low  = edges_low + 1;
      edges_high = 0;
    end
    captured      = '{valid: ring_in_valid, cmd: ring_in_cmd, hop: ring_in_hop, addr: ring_in_addr, data: ring_in_data};
    captured_low  = edges_low;
    captured_high = edges_high;
    if (primed < 2) begin
      primed = primed + 1;
    end
  end

  // One word per ring cycle
  // Driven at the falling edge, taken by the node at the next rising edge,
  // and seen on ring_out at the falling edge after that.
  task automatic transfer(input logic [1:0] cmd, input logic [3:0] hop, input logic [7:0] addr,
                          input logic [31:0] data, output ring_word_t response);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_cmd   = cmd;
    ring_in_hop   = hop;
    ring_in_addr  = addr;
    ring_in_data  = data;
    @(negedge ring_clk);
    response      = '{valid: ring_out_valid, cmd: ring_out_cmd, hop: ring_out_hop, addr: ring_out_addr, data: ring_out_data};
    ring_in_valid = 1'b0;
    ring_in_cmd   = CMD_NONE;
    ring_in_hop   = 4'd0;
    ring_in_addr  = 8'd0;
    ring_in_data  = 32'd0;
  endtask

  // Reads on consecutive ring cycles
  // Each call must start at a falling edge, as transfer and idle leave it, and
  // the bus stays driven until release_bus, so the next call follows at once.
  task automatic read_next(input logic [7:0] addr, output ring_word_t response);
    ring_in_valid = 1'b1;
    ring_in_cmd   = CMD_READ;
    ring_in_hop   = 4'd0;
    ring_in_addr  = addr;
    ring_in_data  = 32'd0;
    @(negedge ring_clk);
    response = '{valid: ring_out_valid, cmd: ring_out_cmd, hop: ring_out_hop, addr: ring_out_addr, data: ring_out_data};
  endtask

  task automatic release_bus();
    ring_in_valid = 1'b0;
    ring_in_cmd   = CMD_NONE;
    ring_in_addr  = 8'd0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic read_register(input logic [7:0] addr, output logic [31:0] value);
    ring_word_t response;
    transfer(CMD_READ, 4'd0, addr, 32'd0, response);
    if (!response.valid) begin
      fail($sformatf("no response to a read of register %02x", addr));
    end
    value = response.data;
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] value);
    ring_word_t response;
    transfer(CMD_WRITE, 4'd0, addr, value, response);
    if (!response.valid) begin
      fail($sformatf("no response to a write of register %02x", addr));
    end
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %02x reads %08x, expected %08x", what, addr, value, expected));
    end
  endtask

endmodule
