// Output buffer of a slice pipe. Finished words from the packer wait in a
// staging queue of flops and are written half by half into their column's
// queue in the 64 x 64 macro, 20 halves a column. The order unit reads them
// back in demand order. Room for a slot is granted while every half, partial
// word and group in flight, each group at 111 bits, fits in the buffer.
module out_buffer #(
    parameter int TOKEN_DEPTH = 64
) (
    input  logic         clk,
    input  logic         rst,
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

    // Staging queue
    logic [127:0] stage_data [STAGE_WORDS];
    logic [1:0]   stage_col  [STAGE_WORDS];
    logic [2:0]   stage_write_ptr;
    logic [2:0]   stage_read_ptr;
    logic [2:0]   stage_count;
    logic         stage_high;
    logic [1:0]   head_col;
    logic [127:0] head_data;
    logic         stage_write;
    logic         stage_pop;
    logic [4:0]   queue_halves [3];

    for (genvar i = 0; i < STAGE_WORDS; i++) begin : g_stage
        always_ff @(posedge clk) begin
            if (word_valid && stage_write_ptr == 3'(i)) begin
                stage_data[i] <= word_data;
                stage_col[i]  <= word_col;
            end
        end
    end

    logic       head_full;

    always_comb begin
        head_col  = stage_col[0];
        head_data = stage_data[0];
        for (int i = 1; i < STAGE_WORDS; i++) begin
            if (stage_read_ptr == 3'(i)) begin
                head_col  = stage_col[i];
                head_data = stage_data[i];
            end
        end
    end

    always_comb begin
        case (head_col)
            2'd1:    head_full = queue_halves[1] == 5'(QUEUE_HALVES);
            2'd2:    head_full = queue_halves[2] == 5'(QUEUE_HALVES);
            default: head_full = queue_halves[0] == 5'(QUEUE_HALVES);
        endcase
    end

    assign stage_write = stage_count != 3'd0 && !head_full;
    assign stage_pop   = stage_write && stage_high;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_write_ptr <= 3'd0;
            stage_read_ptr  <= 3'd0;
            stage_count     <= 3'd0;
            stage_high      <= 1'b0;
        end else begin
            if (word_valid) stage_write_ptr <= (stage_write_ptr == 3'(STAGE_WORDS - 1)) ? 3'd0 : stage_write_ptr + 3'd1;
            if (stage_pop)  stage_read_ptr  <= (stage_read_ptr == 3'(STAGE_WORDS - 1)) ? 3'd0 : stage_read_ptr + 3'd1;
            if (stage_write) stage_high <= !stage_high;
            stage_count <= stage_count + 3'(word_valid) - 3'(stage_pop);
        end
    end

    stage_no_overflow: assert property (@(posedge clk) disable iff (rst)
        !(word_valid && !stage_pop && stage_count == 3'(STAGE_WORDS)));

    // Macro write port
    logic [5:0] write_addr [3];
    logic [5:0] write_addr_now;
    logic [5:0] write_addr_next;

    always_comb begin
        case (head_col)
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
            ob_wdata <= stage_high ? head_data[127:64] : head_data[63:0];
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

        assign write_here    = stage_write && head_col == 2'(c);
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
                words           <= words + 4'(write_here && stage_high) - 4'(take_here);
            end
        end
    end

    // Output order
    out_order #(
        .TOKEN_DEPTH (TOKEN_DEPTH)
    ) u_order (
        .clk         (clk),
        .rst         (rst),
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
    logic [6:0]  stored_halves;
    logic [5:0]  in_flight;
    logic [6:0]  reserved_groups;
    logic [13:0] used_bits;

    always_ff @(posedge clk) begin
        if (rst) begin
            stored_halves <= 7'd0;
            in_flight     <= 6'd0;
        end else begin
            stored_halves <= stored_halves + (word_valid ? 7'd2 : 7'd0) - (take_word ? 7'd2 : 7'd0);
            in_flight     <= in_flight + 6'(slot_valid) - 6'(group_done);
        end
    end

    in_flight_no_overflow: assert property (@(posedge clk) disable iff (rst)
        !(slot_valid && !group_done && in_flight == 6'h3f));

    assign reserved_groups = {1'b0, in_flight} + 7'(slot_valid) + 7'd1;
    assign used_bits       = {1'b0, stored_halves, 6'd0} + 14'(fill_total) + reserved_groups * 14'(MAX_GROUP);

    always_ff @(posedge clk) begin
        if (rst) out_room <= 1'b0;
        else     out_room <= (used_bits <= 14'(CAPACITY_BITS));
    end

endmodule
