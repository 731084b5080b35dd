// Read-return pass-through
//
// The 288-bit bus (data and sideband) passes two register stages without
// reset, so every bit leaves exactly two cycles after it arrived. Each 32-bit
// slice of a stage is clock gated: stage 1 loads when the port differs from
// it, and stage 2 loads a cycle after stage 1 did. Both gates are forced on
// while the core is in reset, which brings the two stages back in step.

module passthrough (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [255:0] in_data,
  input  logic [31:0]  in_side,
  output logic [255:0] out_data,
  output logic [31:0]  out_side
);

  localparam int SLICES = 9;

  logic [32*SLICES-1:0] bus_in;
  logic [32*SLICES-1:0] bus_out;
  logic [32*SLICES-1:0] stage1_bus;
  logic [SLICES-1:0]    stage1_enable;

  assign bus_in               = {in_side, in_data};
  assign {out_side, out_data} = bus_out;

  for (genvar i = 0; i < SLICES; i++) begin : u_rret_stage1
    logic        gated_clk;
    logic [31:0] data;

    // The only gate enable that does not come from a flop. It compares the
    // input port with the stage in the same cycle.
    assign stage1_enable[i] = (bus_in[32*i +: 32] != data) || rst;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage1_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= bus_in[32*i +: 32];
    end

    assign stage1_bus[32*i +: 32] = data;
  end

  for (genvar i = 0; i < SLICES; i++) begin : u_rret_stage2
    logic        gated_clk;
    logic        enable;
    logic [31:0] data;

    always_ff @(posedge clk) begin
      enable <= stage1_enable[i];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= stage1_bus[32*i +: 32];
    end

    assign bus_out[32*i +: 32] = data;
  end

endmodule
