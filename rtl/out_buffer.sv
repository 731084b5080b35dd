// Output buffer of a slice pipe. Finished words from the packer wait in seven
// staging slots of flops, kept in order for each column, and are written half
// by half into their column's queue in the 64 x 64 macro, 20 halves a column.
// A full column queue therefore holds back only its own column. The order unit
// reads the words back in demand order. Room for a slot is granted while every
// half, partial word and group in flight, each group at 111 bits, fits.
module out_buffer #(
    parameter int TOKEN_DEPTH = 64
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         job_start,
    input  logic [7:0]   cfg_w,
    input  logic [7:0]   cfg_h,
    input  logic [11:0]  cfg_rows,
    input  logic         slot_valid,

    input  logic         code_valid,
    input  logic [1:0]   code_col,
    input  logic [111:0] code_bits,
    input  logic [6:0]   code_len,
    input  logic         code_demand,
    input  logic         code_tile_last,

    output logic         ob_ren,
    output logic [5:0]   ob_raddr,
    input  logic [63:0]  ob_rdata,
    output logic         ob_wen,
    output logic [5:0]   ob_waddr,
    output logic [63:0]  ob_wdata,

    output logic         ob_valid,
    input  logic         ob_ready,
    output logic [127:0] ob_data,
    output logic [1:0]   ob_col,
    output logic         ob_last,

    output logic         out_room,
    output logic         pipe_done
);

    localparam int STAGE_WORDS   = 7;
    localparam int QUEUE_HALVES  = 20;
    localparam int MAX_GROUP     = 111;
    localparam int CAPACITY_BITS = (2 * STAGE_WORDS + 3 * QUEUE_HALVES) * 64;

    // Packer
    logic         token_valid;
    logic [1:0]   token_col;
    logic         group_done;
    logic         word_valid;
    logic [1:0]   word_col;
    logic [127:0] word_data;
    logic [8:0]   fill_total;

    out_packer u_packer (
        .clk            (clk),
        .rst            (rst),
        .job_start      (job_start),
        .code_valid     (code_valid),
        .code_col       (code_col),
        .code_bits      (code_bits),
        .code_len       (code_len),
        .code_demand    (code_demand),
        .code_tile_last (code_tile_last),
        .token_valid    (token_valid),
        .token_col      (token_col),
        .group_done     (group_done),
        .word_valid     (word_valid),
        .word_col       (word_col),
        .word_data      (word_data),
        .fill_total     (fill_total)
    );

    // Staging slots, kept in order for each column
    logic [127:0] slot_data [STAGE_WORDS];
    logic [STAGE_WORDS-1:0] slot_used;
    logic [2:0]   free_slot;
    logic [2:0]   order_slot  [3][8];
    logic [2:0]   order_write [3];
    logic [2:0]   order_read  [3];
    logic [3:0]   order_count [3];
    logic [2:0]   order_head  [3];
    logic [4:0]   queue_halves [3];

    always_comb begin
        free_slot = 3'd0;
        for (int i = STAGE_WORDS - 1; i >= 0; i--) begin
            if (!slot_used[i]) free_slot = 3'(i);
        end
    end

    for (genvar i = 0; i < STAGE_WORDS; i++) begin : g_slot
        always_ff @(posedge clk) begin
            if (word_valid && free_slot == 3'(i)) slot_data[i] <= word_data;
        end
    end

    stage_no_overflow: assert property (@(posedge clk) disable iff (rst)
        !(word_valid && &slot_used));

    // Column to write
    logic       writing_high;
    logic [1:0] last_col;
    logic [2:0] eligible;
    logic       pick_valid;
    logic [1:0] pick_col;
    logic [2:0] pick_slot;
    logic [1:0] high_col;
    logic [2:0] high_slot;
    logic       stage_write;
    logic [1:0] write_col;
    logic [2:0] write_slot;
    logic [127:0] write_word;

    // A word needs two free halves, because its high half follows unconditionally
    for (genvar c = 0; c < 3; c++) begin : g_eligible
        assign eligible[c]   = order_count[c] != 4'd0 && queue_halves[c] <= 5'(QUEUE_HALVES - 2);
        assign order_head[c] = order_slot[c][order_read[c]];
    end

    // Round robin from the column after the last one written
    function automatic logic [1:0] following(logic [1:0] col);
        return (col == 2'd2) ? 2'd0 : col + 2'd1;
    endfunction

    function automatic logic column_bit(logic [2:0] bits, logic [1:0] col);
        case (col)
            2'd1:    return bits[1];
            2'd2:    return bits[2];
            default: return bits[0];
        endcase
    endfunction

    logic [1:0] first_col;
    logic [1:0] second_col;

    assign first_col  = following(last_col);
    assign second_col = following(first_col);
    assign pick_valid = eligible != 3'd0;

    always_comb begin
        if (column_bit(eligible, first_col))       pick_col = first_col;
        else if (column_bit(eligible, second_col)) pick_col = second_col;
        else                                       pick_col = last_col;
    end

    always_comb begin
        case (pick_col)
            2'd1:    pick_slot = order_head[1];
            2'd2:    pick_slot = order_head[2];
            default: pick_slot = order_head[0];
        endcase
    end

    assign stage_write = writing_high || pick_valid;
    assign write_col   = writing_high ? high_col : pick_col;
    assign write_slot  = writing_high ? high_slot : pick_slot;

    always_comb begin
        write_word = slot_data[0];
        for (int i = 1; i < STAGE_WORDS; i++) begin
            if (write_slot == 3'(i)) write_word = slot_data[i];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            writing_high <= 1'b0;
            last_col     <= 2'd0;
        end else if (!writing_high && pick_valid) begin
            writing_high <= 1'b1;
            last_col     <= pick_col;
        end else begin
            writing_high <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!writing_high && pick_valid) begin
            high_col  <= pick_col;
            high_slot <= pick_slot;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < STAGE_WORDS; i++) begin
            if (rst) begin
                slot_used[i] <= 1'b0;
            end else begin
                if (writing_high && high_slot == 3'(i)) slot_used[i] <= 1'b0;
                if (word_valid && free_slot == 3'(i))   slot_used[i] <= 1'b1;
            end
        end
    end

    for (genvar c = 0; c < 3; c++) begin : g_order
        logic push;
        logic pop;

        assign push = word_valid && word_col == 2'(c);
        assign pop  = !writing_high && pick_valid && pick_col == 2'(c);

        for (genvar k = 0; k < 8; k++) begin : g_entry
            always_ff @(posedge clk) begin
                if (push && order_write[c] == 3'(k)) order_slot[c][k] <= free_slot;
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                order_write[c] <= 3'd0;
                order_read[c]  <= 3'd0;
                order_count[c] <= 4'd0;
            end else begin
                if (push) order_write[c] <= order_write[c] + 3'd1;
                if (pop)  order_read[c]  <= order_read[c] + 3'd1;
                order_count[c] <= order_count[c] + 4'(push) - 4'(pop);
            end
        end
    end

    // Macro write port
    logic [5:0] write_addr [3];
    logic [5:0] write_addr_now;
    logic [5:0] write_addr_next;

    always_comb begin
        case (write_col)
            2'd1:    write_addr_now = write_addr[1];
            2'd2:    write_addr_now = write_addr[2];
            default: write_addr_now = write_addr[0];
        endcase
    end

    // Each column queue wraps within its own 20 entries
    always_comb begin
        write_addr_next = write_addr_now + 6'd1;
        if (write_addr_now == 6'd19 || write_addr_now == 6'd39 || write_addr_now == 6'd59) write_addr_next = write_addr_now - 6'd19;
    end

    always_ff @(posedge clk) begin
        if (rst) ob_wen <= 1'b0;
        else     ob_wen <= stage_write;
    end

    always_ff @(posedge clk) begin
        if (stage_write) begin
            ob_waddr <= write_addr_now;
            ob_wdata <= writing_high ? write_word[127:64] : write_word[63:0];
        end
    end

    // Column queues
    logic [2:0] word_ready;
    logic       take_word;
    logic [1:0] take_col;

    for (genvar c = 0; c < 3; c++) begin : g_queue
        logic [3:0] words;
        logic       write_here;
        logic       take_here;

        assign write_here    = stage_write && write_col == 2'(c);
        assign take_here     = take_word && take_col == 2'(c);
        assign word_ready[c] = words != 4'd0;

        always_ff @(posedge clk) begin
            if (rst)             write_addr[c] <= 6'(20 * c);
            else if (write_here) write_addr[c] <= write_addr_next;
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                queue_halves[c] <= 5'd0;
                words           <= 4'd0;
            end else begin
                queue_halves[c] <= queue_halves[c] + 5'(write_here) - (take_here ? 5'd2 : 5'd0);
                words           <= words + 4'(write_here && writing_high) - 4'(take_here);
            end
        end
    end

    // Output order
    out_order #(
        .TOKEN_DEPTH (TOKEN_DEPTH)
    ) u_order (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .job_start   (job_start),
        .cfg_w       (cfg_w),
        .cfg_h       (cfg_h),
        .cfg_rows    (cfg_rows),
        .token_valid (token_valid),
        .token_col   (token_col),
        .word_ready  (word_ready),
        .take_word   (take_word),
        .take_col    (take_col),
        .ob_ren      (ob_ren),
        .ob_raddr    (ob_raddr),
        .ob_rdata    (ob_rdata),
        .ob_valid    (ob_valid),
        .ob_ready    (ob_ready),
        .ob_data     (ob_data),
        .ob_col      (ob_col),
        .ob_last     (ob_last),
        .pipe_done   (pipe_done)
    );

    // Room for one more slot
    // The admission arrives late from the span port, so both outcomes are
    // computed from registered state and the admission only selects one.
    logic [6:0]  stored_halves;
    logic [5:0]  in_flight;
    logic [5:0]  in_flight_held;
    logic [5:0]  in_flight_added;
    logic [13:0] base_bits;
    logic [13:0] used_bits_held;
    logic [13:0] used_bits_added;
    logic        room_held;
    logic        room_added;

    assign in_flight_held  = in_flight - 6'(group_done);
    assign in_flight_added = in_flight + 6'd1 - 6'(group_done);

    always_ff @(posedge clk) begin
        if (rst) begin
            stored_halves <= 7'd0;
            in_flight     <= 6'd0;
        end else begin
            stored_halves <= stored_halves + (word_valid ? 7'd2 : 7'd0) - (take_word ? 7'd2 : 7'd0);
            in_flight     <= slot_valid ? in_flight_added : in_flight_held;
        end
    end

    in_flight_no_overflow: assert property (@(posedge clk) disable iff (rst)
        !(slot_valid && !group_done && in_flight == 6'h3f));

    assign base_bits       = {1'b0, stored_halves, 6'd0} + 14'(fill_total) + {8'd0, in_flight} * 14'(MAX_GROUP);
    assign used_bits_held  = base_bits + 14'(MAX_GROUP);
    assign used_bits_added = base_bits + 14'(2 * MAX_GROUP);
    assign room_held       = used_bits_held <= 14'(CAPACITY_BITS);
    assign room_added      = used_bits_added <= 14'(CAPACITY_BITS);

    always_ff @(posedge clk) begin
        if (rst) out_room <= 1'b0;
        else     out_room <= slot_valid ? room_added : room_held;
    end

endmodule
