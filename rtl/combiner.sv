// Combiner of a slice pipe. Span groups are queued at admission and popped
// with each decoded group. A raster op looks up each bit in the op code. The
// blend runs in three register stages (operand capture, multiply and sum, and
// the exact division by 255), and both reach the encoder three cycles after
// dec_valid.
module combiner #(
    parameter int SPAN_DEPTH = 16
) (
    input  logic        clk,
    input  logic        rst,
    input  logic [4:0]  cfg_op,

    input  logic        span_valid,
    input  logic [95:0] span_pixels,
    input  logic [11:0] span_strb,

    input  logic        dec_valid,
    input  logic [1:0]  dec_col,
    input  logic [71:0] dec_pixels,

    output logic        enc_valid,
    output logic [1:0]  enc_col,
    output logic [71:0] enc_pixels
);

    localparam int PTR_BITS = $clog2(SPAN_DEPTH);

    logic [3:0] raster_op;
    logic       blend;

    assign raster_op = cfg_op[3:0];
    assign blend     = cfg_op[4];

    // Span FIFO
    logic [95:0]         span_entry_pixels [SPAN_DEPTH];
    logic [2:0]          span_entry_real   [SPAN_DEPTH];
    logic [PTR_BITS-1:0] span_write_ptr;
    logic [PTR_BITS-1:0] span_read_ptr;
    logic [PTR_BITS:0]   span_count;
    logic [2:0]          span_real_in;

    for (genvar p = 0; p < 3; p++) begin : g_real_in
        assign span_real_in[p] = |span_strb[4*p +: 4];
    end

    // Alpha bytes are written as zero outside a blend job, so the data pins of
    // their flops stay still in raster-op mode. Only the blend operand stage
    // reads them, and the operation is fixed for a job. A blend term in their
    // write enable instead would let synthesis drop this mask.
    logic [95:0] span_written;

    for (genvar p = 0; p < 3; p++) begin : g_written
        assign span_written[32*p +: 24]   = span_pixels[32*p +: 24];
        assign span_written[32*p+24 +: 8] = span_pixels[32*p+24 +: 8] & {8{blend}};
    end

    for (genvar i = 0; i < SPAN_DEPTH; i++) begin : g_span_entry
        always_ff @(posedge clk) begin
            if (span_valid && span_write_ptr == PTR_BITS'(i)) begin
                span_entry_pixels[i] <= span_written;
                span_entry_real[i]   <= span_real_in;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            span_write_ptr <= '0;
            span_read_ptr  <= '0;
            span_count     <= '0;
        end else begin
            if (span_valid) span_write_ptr <= span_write_ptr + 1'b1;
            if (dec_valid)  span_read_ptr  <= span_read_ptr + 1'b1;
            span_count <= span_count + (PTR_BITS+1)'(span_valid) - (PTR_BITS+1)'(dec_valid);
        end
    end

    span_no_overflow: assert property (@(posedge clk) disable iff (rst)
        !(span_valid && !dec_valid && span_count == (PTR_BITS+1)'(SPAN_DEPTH)));
    span_no_underflow: assert property (@(posedge clk) disable iff (rst)
        !(dec_valid && span_count == '0));

    logic [95:0] head_pixels;
    logic [2:0]  head_real;
    assign head_pixels = span_entry_pixels[span_read_ptr];
    assign head_real   = span_entry_real[span_read_ptr];

    // Spans queued in raster-op mode
    for (genvar p = 0; p < 3; p++) begin : g_alpha_check
        alpha_zero_outside_blend: assert property (@(posedge clk) disable iff (rst)
            dec_valid && !blend |-> head_pixels[32*p+24 +: 8] == 8'd0);
    end

    // Stage 1: raster op, blend operand capture
    logic       valid_1;
    logic [1:0] col_1;
    logic [7:0] raster_1 [3][3];
    logic [7:0] source_1 [3][3];
    logic [7:0] dest_1   [3][3];
    logic [7:0] alpha_1  [3];
    logic       load_raster;
    logic       load_blend;

    assign load_raster = dec_valid && !blend;
    assign load_blend  = dec_valid && blend;

    for (genvar p = 0; p < 3; p++) begin : g_stage_1
        // A pixel without strobes blends with alpha 0, which returns d exactly
        always_ff @(posedge clk) begin
            if (load_blend) alpha_1[p] <= head_real[p] ? head_pixels[32*p+24 +: 8] : 8'd0;
        end

        for (genvar c = 0; c < 3; c++) begin : g_channel
            logic [7:0] s;
            logic [7:0] d;
            logic [7:0] raster;

            assign s = head_pixels[32*p+8*c +: 8];
            assign d = dec_pixels[24*p+8*c +: 8];

            for (genvar b = 0; b < 8; b++) begin : g_bit
                assign raster[b] = raster_op[{s[b], d[b]}];
            end

            always_ff @(posedge clk) begin
                if (load_raster) raster_1[p][c] <= head_real[p] ? raster : d;
            end

            always_ff @(posedge clk) begin
                if (load_blend) begin
                    source_1[p][c] <= s;
                    dest_1[p][c]   <= d;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) valid_1 <= 1'b0;
        else     valid_1 <= dec_valid;
    end

    always_ff @(posedge clk) begin
        if (dec_valid) col_1 <= dec_col;
    end

    // Stage 2: multiply and sum
    // In raster-op mode the low byte carries the raster result and the high
    // byte holds, since only the division reads it. The division still adds
    // the low byte in that mode. A mask on its input would be removed by
    // synthesis, because nothing reads the quotient then.
    logic        valid_2;
    logic [1:0]  col_2;
    logic [15:0] mix_2 [3][3];
    logic        load_mix_high;

    assign load_mix_high = valid_1 && blend;

    for (genvar p = 0; p < 3; p++) begin : g_stage_2
        logic [7:0] alpha_inverse;

        assign alpha_inverse = ~alpha_1[p];

        for (genvar c = 0; c < 3; c++) begin : g_channel
            logic [15:0] sum;

            assign sum = source_1[p][c] * alpha_1[p] + dest_1[p][c] * alpha_inverse;

            always_ff @(posedge clk) begin
                if (valid_1) mix_2[p][c][7:0] <= blend ? sum[7:0] : raster_1[p][c];
            end

            always_ff @(posedge clk) begin
                if (load_mix_high) mix_2[p][c][15:8] <= sum[15:8];
            end

            mix_high_held: assert property (@(posedge clk) disable iff (rst)
                !(valid_1 && blend) |=> $stable(mix_2[p][c][15:8]));
        end
    end

    always_ff @(posedge clk) begin
        if (rst) valid_2 <= 1'b0;
        else     valid_2 <= valid_1;
    end

    always_ff @(posedge clk) begin
        if (valid_1) col_2 <= col_1;
    end

    // Stage 3: division by 255
    for (genvar p = 0; p < 3; p++) begin : g_stage_3
        for (genvar c = 0; c < 3; c++) begin : g_channel
            logic [15:0] rounded;
            /* verilator lint_off UNUSEDSIGNAL */
            logic [15:0] corrected;
            /* verilator lint_on UNUSEDSIGNAL */

            assign rounded   = mix_2[p][c] + 16'd128;
            assign corrected = rounded + {8'd0, rounded[15:8]};

            always_ff @(posedge clk) begin
                if (valid_2) enc_pixels[24*p+8*c +: 8] <= blend ? corrected[15:8] : mix_2[p][c][7:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) enc_valid <= 1'b0;
        else     enc_valid <= valid_2;
    end

    always_ff @(posedge clk) begin
        if (valid_2) enc_col <= col_2;
    end

    // The alpha mask and the held high byte rely on a fixed operation
    op_fixed_in_flight: assert property (@(posedge clk) disable iff (rst)
        (span_count != '0 || valid_1 || valid_2) |-> $stable(cfg_op));

endmodule
