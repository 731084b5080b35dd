// Two-port register file 64 x 64 with registered read data
module regfile_64x64 (
    input  logic        clk,
    input  logic        ren,
    input  logic [5:0]  raddr,
    output logic [63:0] rdata,
    input  logic        wen,
    input  logic [5:0]  waddr,
    input  logic [63:0] wdata
);

    logic [63:0] macro_rdata;
    logic        read_pending;

    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (macro_rdata),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}})
    );

    // Read data register beside the macro
    always_ff @(posedge clk) begin
        read_pending <= ren;
    end

    always_ff @(posedge clk) begin
        if (read_pending) rdata <= macro_rdata;
    end

endmodule
