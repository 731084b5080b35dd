// Compressed input FIFO of one slice pipe: DEPTH words with their tdest column and tlast

module in_fifo #(
  parameter int DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         write,
  input  logic [127:0] write_data,
  input  logic [1:0]   write_col,
  input  logic         write_last,

  input  logic         pop,
  output logic [127:0] head_data,
  output logic [1:0]   head_col,
  output logic         head_last,

  output logic [4:0]   count_next,
  output logic [4:0]   free
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [130:0] entry [DEPTH];
  logic [4:0]   write_pointer;
  logic [4:0]   read_pointer;
  logic [4:0]   count;

  // Storage
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write && write_pointer == 5'(i)) entry[i] <= {write_last, write_col, write_data};
    end
  end

  assign {head_last, head_col, head_data} = entry[read_pointer[INDEX_BITS-1:0]];

  // The pointers wrap at DEPTH - 1, short of their 5-bit range
  pointers_in_range: assert property (@(posedge clk) disable iff (rst)
      read_pointer < 5'(DEPTH) && write_pointer < 5'(DEPTH));

  // Pointers and count
  assign count_next = count + 5'(write) - 5'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      free          <= 5'(DEPTH);
    end else begin
      if (write) write_pointer <= (write_pointer == 5'(DEPTH - 1)) ? '0 : write_pointer + 5'd1;
      if (pop) read_pointer <= (read_pointer == 5'(DEPTH - 1)) ? '0 : read_pointer + 5'd1;
      count <= count_next;
      free  <= 5'(DEPTH) - count_next;
    end
  end

endmodule
