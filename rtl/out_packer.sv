// Packer of the output buffer. Each group's code is appended to its column's
// partial 128-bit word, least significant bit first. The first stage registers
// the group with the column's fill, and the second shifts the code to the fill
// and merges it. A group that crosses the word end releases the finished word.
module out_packer (
    input  logic         clk,
    input  logic         rst,
    input  logic         job_start,

    input  logic         code_valid,
    input  logic [1:0]   code_col,
    input  logic [111:0] code_bits,
    input  logic [6:0]   code_len,
    input  logic         code_demand,
    input  logic         code_tile_last,

    output logic         token_valid,
    output logic [1:0]   token_col,

    output logic         group_done,
    output logic         word_valid,
    output logic [1:0]   word_col,
    output logic [127:0] word_data,
    output logic [8:0]   fill_total
);

    logic [6:0]   fill    [3];
    logic [127:0] partial [3];

    // Stage 1: group and its column's fill
    logic         valid_1;
    logic [1:0]   col_1;
    logic [111:0] bits_1;
    logic [6:0]   len_1;
    logic [6:0]   shift_1;
    logic         tile_last_1;
    logic         demand_1;
    logic [111:0] code_mask;
    logic [6:0]   code_fill;

    // Bits above the code length are cleared, so the encoder may leave them undefined
    assign code_mask = ~({112{1'b1}} << code_len);

    always_comb begin
        case (code_col)
            2'd1:    code_fill = fill[1];
            2'd2:    code_fill = fill[2];
            default: code_fill = fill[0];
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) valid_1 <= 1'b0;
        else     valid_1 <= code_valid;
    end

    always_ff @(posedge clk) begin
        if (code_valid) begin
            col_1       <= code_col;
            bits_1      <= code_bits & code_mask;
            len_1       <= code_len;
            shift_1     <= code_fill;
            tile_last_1 <= code_tile_last;
            demand_1    <= code_demand;
        end
    end

    assign token_valid = valid_1 && demand_1;
    assign token_col   = col_1;

    // Stage 2: shift and merge
    logic [238:0] shifted;
    logic [127:0] merged;
    logic [127:0] held;
    logic [7:0]   fill_sum;
    logic         word_end;

    always_comb begin
        case (col_1)
            2'd1:    held = partial[1];
            2'd2:    held = partial[2];
            default: held = partial[0];
        endcase
    end

    assign shifted  = {127'd0, bits_1} << shift_1;
    assign merged   = ((shift_1 == 7'd0) ? 128'd0 : held) | shifted[127:0];
    assign fill_sum = {1'b0, shift_1} + {1'b0, len_1};
    assign word_end = fill_sum[7];

    assign group_done = valid_1;
    assign word_valid = valid_1 && word_end;
    assign word_col   = col_1;
    assign word_data  = merged;

    for (genvar c = 0; c < 3; c++) begin : g_column
        logic update;

        assign update = valid_1 && col_1 == 2'(c);

        always_ff @(posedge clk) begin
            if (rst || job_start) fill[c] <= 7'd0;
            else if (update)      fill[c] <= fill_sum[6:0];
        end

        always_ff @(posedge clk) begin
            if (update) partial[c] <= word_end ? {17'd0, shifted[238:128]} : merged;
        end
    end

    assign fill_total = {2'd0, fill[0]} + {2'd0, fill[1]} + {2'd0, fill[2]};

    tile_ends_on_word: assert property (@(posedge clk) disable iff (rst)
        valid_1 && tile_last_1 |-> fill_sum[6:0] == 7'd0);

endmodule
