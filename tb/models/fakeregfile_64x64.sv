// Simulation model of the kit's 64 x 64 two-port register file
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] storage [0:63];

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

  // Output buffer write order
  // This file holds the output buffer's column queues, which advance their
  // write address on every half written, so two writes on successive edges
  // never share an entry. A repeated write carries no new packed word. The
  // check runs in the functional runs of the testbench (those given +test=),
  // not in scan shift, where the flops hold random bits. The first four
  // edges are not judged because the core reset acts on the third.
  bit         order_check;
  int         write_edges;
  logic       last_wen;
  logic [5:0] last_waddr;

  initial begin
    order_check = $test$plusargs("test=");
    write_edges = 0;
    last_wen    = 1'b0;
  end

  always @(posedge wclk) begin
    if (write_edges < 4) begin
      write_edges = write_edges + 1;
    end else if (order_check && last_wen === 1'b1 && wen_in === 1'b1 && waddr_in === last_waddr) begin
      $error("entry %0d written on two successive edges", waddr_in);
    end
    last_wen   = wen_in;
    last_waddr = waddr_in;
  end

endmodule
