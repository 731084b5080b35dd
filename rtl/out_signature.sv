// Output signature of each pipe
//
// Every word that leaves on cout is folded into the CRC-32 of its pipe, in
// the reflected form of zlib and Ethernet, with tdata[0] as the first bit on
// the wire. The start of a job sets both registers to all ones. One update
// network serves both pipes, because at most one word leaves in a cycle, and
// the registers hold still from the end of a job until the next start.

module out_signature #(
  parameter int PIPES = 2
) (
  input  logic                clk,

  input  logic                job_start,
  input  logic                cout_tvalid,
  input  logic                cout_tready,
  input  logic [127:0]        cout_tdata,
  input  logic                cout_pipe,

  output logic [32*PIPES-1:0] signature
);

  localparam logic [31:0] POLY_REFLECTED = 32'hEDB8_8320;

  // Update masks
  // Folding 128 bits one at a time gives a chain of 128 gates. Each bit of
  // the new value is instead the parity of a fixed set of current and data
  // bits, found here by running the bit-serial update on the masks.
  typedef logic [159:0] mask_t;
  typedef mask_t mask_table_t [32];

  function automatic mask_table_t update_masks();
    mask_table_t masks;
    mask_t       feedback;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      masks[bit_index] = mask_t'(1) << bit_index;
    end
    for (int data_index = 0; data_index < 128; data_index++) begin
      feedback = masks[0] ^ (mask_t'(1) << (32 + data_index));
      for (int bit_index = 0; bit_index < 31; bit_index++) begin
        masks[bit_index] = masks[bit_index + 1] ^ (POLY_REFLECTED[bit_index] ? feedback : '0);
      end
      masks[31] = POLY_REFLECTED[31] ? feedback : '0;
    end
    return masks;
  endfunction

  localparam mask_table_t UPDATE_MASKS = update_masks();

  logic [31:0] crc [PIPES];
  logic [31:0] current;
  logic [31:0] next;
  logic        beat;

  assign beat    = cout_tvalid && cout_tready;
  assign current = crc[(PIPES == 1) ? 1'b0 : cout_pipe];

  // Word update
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : u_bit
    assign next[bit_index] = ^({cout_tdata, current} & UPDATE_MASKS[bit_index]);
  end

  for (genvar p = 0; p < PIPES; p++) begin : u_lane
    always_ff @(posedge clk) begin
      if (job_start) begin
        crc[p] <= '1;
      end else if (beat && (cout_pipe == 1'(p))) begin
        crc[p] <= next;
      end
    end

    assign signature[32*p +: 32] = ~crc[p];
  end

endmodule
