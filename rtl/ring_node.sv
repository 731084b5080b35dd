// Register ring node
//
// Every ring word passes one register stage without reset and leaves with its
// hop count decremented. A write or read whose hop count is zero is served
// here and leaves as a response with hop 15. While the ring domain is in
// reset such a word is dropped, and every other word is still forwarded. The
// early stage of the reset pipeline is taken too, so that the node stops
// serving as soon as the reset reaches it.

module ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,

  input  logic        in_valid,
  input  logic [1:0]  in_cmd,
  input  logic [3:0]  in_hop,
  input  logic [7:0]  in_addr,
  input  logic [31:0] in_data,

  output logic        out_valid,
  output logic [1:0]  out_cmd,
  output logic [3:0]  out_hop,
  output logic [7:0]  out_addr,
  output logic [31:0] out_data,

  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [11:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam logic [1:0] CMD_WRITE    = 2'd1;
  localparam logic [1:0] CMD_READ     = 2'd2;
  localparam logic [1:0] CMD_RESPONSE = 2'd3;

  logic addressed;
  logic in_reset;
  logic serve;
  logic read;

  // Word for this node
  assign addressed = in_valid && (in_hop == 4'd0) && ((in_cmd == CMD_WRITE) || (in_cmd == CMD_READ));
  assign in_reset  = rst || rst_early;
  assign serve     = addressed && !in_reset;
  assign read      = in_cmd == CMD_READ;

  // Register access
  assign reg_write = serve && !read;
  assign reg_addr  = in_addr;
  assign reg_wdata = in_data[11:0];

  // Forwarding stage
  always_ff @(posedge clk) begin
    out_valid <= in_valid && !(addressed && in_reset);
    out_cmd   <= addressed ? CMD_RESPONSE : in_cmd;
    out_hop   <= addressed ? 4'd15 : in_hop - 4'd1;
    out_addr  <= in_addr;
    out_data  <= (addressed && read) ? reg_rdata : in_data;
  end

endmodule
