// Read-return pass-through unit testbench: two-cycle latency through idle and traffic
`timescale 1ns / 1ps

module top_passthrough_tb;

  logic         clk = 1'b0;
  logic [255:0] in_data = '0;
  logic [31:0]  in_side = '0;
  logic [255:0] out_data;
  logic [31:0]  out_side;

  always #0.5 clk = ~clk;

  passthrough u_dut (
    .clk      (clk),
    .in_data  (in_data),
    .in_side  (in_side),
    .out_data (out_data),
    .out_side (out_side)
  );

  logic [287:0] history [3];
  int           checked = 0;
  int           errors = 0;
  bit           armed = 1'b0;

  // Compare with the bus two edges earlier
  always @(posedge clk) begin
    if (armed && {out_side, out_data} !== history[1]) begin
      errors++;
      if (errors < 5) $display("FAIL %0t: out %h, expected %h", $time, {out_side, out_data}, history[1]);
    end
    if (armed) checked++;
    history[1] = history[0];
    history[0] = {in_side, in_data};
  end

  // Traffic: every slice changes with a given probability
  task automatic traffic(input int cycles, input int percent);
    repeat (cycles) begin
      @(negedge clk);
      for (int i = 0; i < 8; i++) begin
        if ($urandom_range(99) < percent) in_data[32*i +: 32] = $urandom();
      end
      if ($urandom_range(99) < percent) in_side = $urandom();
    end
  endtask

  initial begin
    traffic(20, 50);
    armed = 1'b1;

    traffic(500, 100);
    traffic(500, 10);
    traffic(200, 0);
    traffic(500, 50);
    traffic(300, 60);
    traffic(100, 0);
    traffic(100, 3);

    if (errors == 0 && checked > 2000) $display("BENCH PASS");
    else                               $display("BENCH FAIL (%0d errors, %0d cycles)", errors, checked);
    $finish;
  end

endmodule
