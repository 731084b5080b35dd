// Simulation model of the kit's 128 x 64 two-port register file
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] storage [0:127];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      storage[waddr_in] <= (storage[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= storage[raddr_in];
    end
  end

  // Write clock on the read clock's rising edge
  // Both pins take the core clock in every use, and a write on another edge
  // stores the same entry as the rising edge in a simulation without delays.
  // The edge times are compared half a cycle later, at the falling edge of
  // the read clock, so that the order of the two edges within one time step
  // does not matter.
  realtime read_rise;
  realtime write_rise;

  initial begin
    read_rise  = -1.0;
    write_rise = -1.0;
  end

  always @(posedge rclk) read_rise = $realtime;
  always @(posedge wclk) write_rise = $realtime;

  always @(negedge rclk) begin
    if (write_rise != read_rise) begin
      $error("write clock rose at %0t, read clock at %0t", write_rise, read_rise);
    end
  end

endmodule
