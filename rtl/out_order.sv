// Output order of the output buffer. Demand tokens are queued in group order;
// the head token's column must hold a complete word in the macro before its two
// halves are read. Returning halves fill a two-word output queue, and a word is
// read only when a place in that queue is reserved for it.
module out_order #(
    parameter int TOKEN_DEPTH = 64
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         job_start,
    input  logic [7:0]   cfg_w,
    input  logic [7:0]   cfg_h,
    input  logic [11:0]  cfg_rows,

    input  logic         token_valid,
    input  logic [1:0]   token_col,

    input  logic [2:0]   word_ready,
    output logic         take_word,
    output logic [1:0]   take_col,

    output logic         ob_ren,
    output logic [5:0]   ob_raddr,
    input  logic [63:0]  ob_rdata,

    output logic         ob_valid,
    input  logic         ob_ready,
    output logic [127:0] ob_data,
    output logic [1:0]   ob_col,
    output logic         ob_last,
    output logic         pipe_done
);

    localparam int TOKEN_BITS    = $clog2(TOKEN_DEPTH);
    localparam int GROUP_ENTRIES = 32;
    localparam int GROUPS        = TOKEN_DEPTH / GROUP_ENTRIES;
    localparam int ENTRY_BITS    = $clog2(GROUP_ENTRIES);

    // Demand tokens
    logic [1:0]            token_entry [TOKEN_DEPTH];
    logic [TOKEN_BITS-1:0] token_write_ptr;
    logic [TOKEN_BITS-1:0] token_read_ptr;
    logic [TOKEN_BITS:0]   token_count;
    logic [1:0]            head_col;

    // Synthesis gives two-bit entries no gate of their own, so the entries
    // stand in two groups of 32, each behind a gate that opens only on a
    // write into its group.
    for (genvar g = 0; g < GROUPS; g++) begin : g_token_group
        logic       group_write;
        logic       group_clk;
        logic [1:0] entry [GROUP_ENTRIES];

        assign group_write = token_valid && (token_write_ptr >> ENTRY_BITS) == TOKEN_BITS'(g);

        clock_gate u_group_gate (
            .clk         (clk),
            .enable      (group_write),
            .test_enable (scan_en),
            .gated_clk   (group_clk)
        );

        for (genvar j = 0; j < GROUP_ENTRIES; j++) begin : g_token
            localparam int INDEX = GROUP_ENTRIES * g + j;

            always_ff @(posedge group_clk) begin
                if (token_valid && token_write_ptr == TOKEN_BITS'(INDEX)) entry[j] <= token_col;
            end

            assign token_entry[INDEX] = entry[j];
        end

        // A group's clock runs only to write one of its entries, or in scan shift
        group_clock_on_write: assert property (@(posedge group_clk) disable iff (rst)
            scan_en || (token_valid && token_write_ptr / TOKEN_BITS'(GROUP_ENTRIES) == TOKEN_BITS'(g)));
    end

    assign head_col = token_entry[token_read_ptr];

    always_ff @(posedge clk) begin
        if (rst) begin
            token_write_ptr <= '0;
            token_read_ptr  <= '0;
            token_count     <= '0;
        end else begin
            if (token_valid) token_write_ptr <= token_write_ptr + 1'b1;
            if (take_word)   token_read_ptr  <= token_read_ptr + 1'b1;
            token_count <= token_count + (TOKEN_BITS+1)'(token_valid) - (TOKEN_BITS+1)'(take_word);
        end
    end

    token_no_overflow: assert property (@(posedge clk) disable iff (rst)
        !(token_valid && !take_word && token_count == (TOKEN_BITS+1)'(TOKEN_DEPTH)));

    // Tile row geometry
    logic [12:0] row_last_index;
    logic [12:0] row_word_count;
    logic [11:0] rows_remaining;
    logic [15:0] tile_pixels;
    logic [12:0] row_words;

    assign tile_pixels = cfg_w * cfg_h;
    assign row_words   = {1'b0, tile_pixels[15:4]} + {tile_pixels[15:4], 1'b0};

    always_ff @(posedge clk) begin
        if (job_start) row_last_index <= row_words - 13'd1;
    end

    tile_whole_words: assert property (@(posedge clk) disable iff (rst)
        job_start |-> tile_pixels[3:0] == 4'd0);

    // Read sequence
    logic       reading_high;
    logic [1:0] high_col;
    logic       high_last;
    logic [1:0] reserved;
    logic       word_last;
    logic [5:0] read_addr [3];
    logic [5:0] read_addr_now;
    logic [5:0] read_addr_next;
    logic [1:0] read_col;
    logic       read_step;
    logic       head_ready;

    always_comb begin
        case (head_col)
            2'd1:    head_ready = word_ready[1];
            2'd2:    head_ready = word_ready[2];
            default: head_ready = word_ready[0];
        endcase
    end

    assign take_word = !reading_high && token_count != '0 && head_ready && reserved != 2'd2;
    assign take_col  = head_col;
    assign word_last = row_word_count == row_last_index;
    assign read_step = take_word || reading_high;
    assign read_col  = reading_high ? high_col : head_col;

    always_comb begin
        case (read_col)
            2'd1:    read_addr_now = read_addr[1];
            2'd2:    read_addr_now = read_addr[2];
            default: read_addr_now = read_addr[0];
        endcase
    end

    // Each column queue wraps within its own 20 entries
    always_comb begin
        read_addr_next = read_addr_now + 6'd1;
        if (read_addr_now == 6'd19 || read_addr_now == 6'd39 || read_addr_now == 6'd59) read_addr_next = read_addr_now - 6'd19;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            reading_high <= 1'b0;
            ob_ren       <= 1'b0;
        end else begin
            reading_high <= take_word;
            ob_ren       <= read_step;
        end
    end

    always_ff @(posedge clk) begin
        if (read_step) ob_raddr <= read_addr_now;
    end

    always_ff @(posedge clk) begin
        if (take_word) begin
            high_col  <= head_col;
            high_last <= word_last;
        end
    end

    for (genvar c = 0; c < 3; c++) begin : g_read_addr
        always_ff @(posedge clk) begin
            if (rst)                                  read_addr[c] <= 6'(20 * c);
            else if (read_step && read_col == 2'(c))  read_addr[c] <= read_addr_next;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || job_start) row_word_count <= 13'd0;
        else if (take_word)   row_word_count <= word_last ? 13'd0 : row_word_count + 13'd1;
    end

    // Returning halves, two cycles after each address
    logic       return_valid [2];
    logic       return_high  [2];
    logic [1:0] return_col   [2];
    logic       return_last  [2];

    always_ff @(posedge clk) begin
        if (rst) begin
            return_valid[0] <= 1'b0;
            return_valid[1] <= 1'b0;
        end else begin
            return_valid[0] <= ob_ren;
            return_valid[1] <= return_valid[0];
        end
    end

    logic       address_high;
    logic [1:0] address_col;
    logic       address_last;

    always_ff @(posedge clk) begin
        if (read_step) begin
            address_high <= reading_high;
            address_col  <= read_col;
            address_last <= high_last;
        end
    end

    always_ff @(posedge clk) begin
        if (ob_ren) begin
            return_high[0] <= address_high;
            return_col[0]  <= address_col;
            return_last[0] <= address_last;
        end
    end

    always_ff @(posedge clk) begin
        if (return_valid[0]) begin
            return_high[1] <= return_high[0];
            return_col[1]  <= return_col[0];
            return_last[1] <= return_last[0];
        end
    end

    // Output queue
    logic [127:0] out_data [2];
    logic [1:0]   out_col  [2];
    logic         out_last [2];
    logic         out_write_ptr;
    logic         out_read_ptr;
    logic [1:0]   out_count;
    logic         out_push;
    logic         out_pop;

    assign out_push = return_valid[1] && return_high[1];
    assign out_pop  = ob_valid && ob_ready;

    for (genvar i = 0; i < 2; i++) begin : g_out_entry
        logic write_low;
        logic write_high;

        assign write_low  = return_valid[1] && !return_high[1] && out_write_ptr == 1'(i);
        assign write_high = out_push && out_write_ptr == 1'(i);

        always_ff @(posedge clk) begin
            if (write_low) out_data[i][63:0] <= ob_rdata;
        end

        always_ff @(posedge clk) begin
            if (write_high) begin
                out_data[i][127:64] <= ob_rdata;
                out_col[i]          <= return_col[1];
                out_last[i]         <= return_last[1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            out_write_ptr <= 1'b0;
            out_read_ptr  <= 1'b0;
            out_count     <= 2'd0;
            reserved      <= 2'd0;
        end else begin
            if (out_push) out_write_ptr <= ~out_write_ptr;
            if (out_pop)  out_read_ptr  <= ~out_read_ptr;
            out_count <= out_count + 2'(out_push) - 2'(out_pop);
            reserved  <= reserved + 2'(take_word) - 2'(out_pop);
        end
    end

    assign ob_valid = out_count != 2'd0;
    assign ob_data  = out_data[out_read_ptr];
    assign ob_col   = out_col[out_read_ptr];
    assign ob_last  = out_last[out_read_ptr];

    // Job completion
    always_ff @(posedge clk) begin
        if (rst) begin
            rows_remaining <= 12'd0;
            pipe_done      <= 1'b0;
        end else if (job_start) begin
            rows_remaining <= cfg_rows;
            pipe_done      <= 1'b0;
        end else if (out_pop && ob_last) begin
            rows_remaining <= rows_remaining - 12'd1;
            if (rows_remaining == 12'd1) pipe_done <= 1'b1;
        end
    end

endmodule
