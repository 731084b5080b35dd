// One-pipe blit engine: the blit engine with slice pipe 0 alone

module blit_engine_1p (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,

  input  logic         span_tvalid,
  output logic         span_tready,
  input  logic [95:0]  span_tdata,
  input  logic [11:0]  span_tstrb,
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

  blit_engine #(.PIPES(1)) u_engine (.*);

endmodule
