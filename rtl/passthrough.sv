// Read-return pass-through
//
// The 288-bit bus (data and sideband) passes two register stages on the
// ungated core clock, so every bit leaves exactly two cycles after it arrived.
// The stages have no reset and no clock gate. The read-return traffic brings a
// new word in nearly every cycle, so a gate per slice would stay open and
// cost more than it saves.

module passthrough (
  input  logic         clk,

  input  logic [255:0] in_data,
  input  logic [31:0]  in_side,
  output logic [255:0] out_data,
  output logic [31:0]  out_side
);

  logic [287:0] stage1;
  logic [287:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= {in_side, in_data};
    stage2 <= stage1;
  end

  assign {out_side, out_data} = stage2;

endmodule
