// Read-return traffic and its two-cycle pass-through check
module read_return_checker (
  input  logic         clk,
  output logic [255:0] rret_in_data,
  output logic [31:0]  rret_in_side,
  input  logic [255:0] rret_out_data,
  input  logic [31:0]  rret_out_side
);
  import bench_pkg::*;

  // 0 holds the bus still, 100 changes every slice every cycle
  int           change_percent;
  logic [287:0] history [2];
  int           filled;
  longint       checked;

  initial begin
    rret_in_data   = '0;
    rret_in_side   = '0;
    change_percent = 100;
    history[0]     = '0;
    history[1]     = '0;
    filled         = 0;
    checked        = 0;
  end

  function automatic void set_traffic(input int percent);
    change_percent = percent;
  endfunction

  always @(posedge clk) begin
    automatic logic [287:0] present = {rret_in_side, rret_in_data};
    automatic logic [287:0] next_value = present;

    if (filled >= 2) begin
      checked++;
      if ({rret_out_side, rret_out_data} !== history[1]) begin
        fail($sformatf("read return out %072x, expected %072x", {rret_out_side, rret_out_data}, history[1]));
      end
    end else begin
      filled++;
    end
    history[1] = history[0];
    history[0] = present;

    for (int slice = 0; slice < 9; slice++) begin
      if (change_percent >= 100 || $urandom_range(99) < change_percent) begin
        next_value[32 * slice +: 32] = $urandom();
      end
    end
    {rret_in_side, rret_in_data} <= next_value;
  end

endmodule
