// Output buffer unit testbench: rate-controlled random group codes, random output stalls
module out_buffer_tb;

    logic         clk;
    logic         rst = 1'b1;
    logic         scan_en = 1'b0;
    logic         job_start = 1'b0;
    logic [7:0]   cfg_w = 8'd128;
    logic [7:0]   cfg_h = 8'd8;
    logic [11:0]  cfg_rows = 12'd1;
    logic         slot_valid = 1'b0;
    logic         code_valid = 1'b0;
    logic [1:0]   code_col = '0;
    logic [111:0] code_bits = '0;
    logic [6:0]   code_len = '0;
    logic         code_demand = 1'b0;
    logic         code_tile_last = 1'b0;
    logic         ob_ren;
    logic [5:0]   ob_raddr;
    logic [63:0]  ob_rdata;
    logic         ob_wen;
    logic [5:0]   ob_waddr;
    logic [63:0]  ob_wdata;
    logic         ob_valid;
    logic         ob_ready = 1'b0;
    logic [127:0] ob_data;
    logic [1:0]   ob_col;
    logic         ob_last;
    logic         out_room;
    logic         pipe_done;

    out_buffer dut (.*);

    regfile_64x64 u_out_buf (
        .clk   (clk),
        .ren   (ob_ren),
        .raddr (ob_raddr),
        .rdata (ob_rdata),
        .wen   (ob_wen),
        .waddr (ob_waddr),
        .wdata (ob_wdata)
    );

    initial clk = 1'b0;
    always #1 clk = ~clk;

    typedef struct {
        logic [1:0]   col;
        logic [111:0] bits;
        logic [6:0]   len;
        logic         demand;
        logic         tile_last;
        longint       due;
    } group_t;

    typedef struct {
        logic [127:0] data;
        logic [1:0]   col;
        logic         last;
    } word_t;

    localparam int THRESHOLD [7] = '{105, 114, 123, 132, 141, 150, 159};
    localparam int MAXBITS   [8] = '{111, 102, 93, 84, 75, 66, 57, 12};

    group_t groups [$];
    group_t in_flight [$];
    word_t  expected [$];
    int     group_index;
    int     word_index;
    longint cycle = 0;
    int     errors = 0;
    longint words_checked = 0;

    int latency = 12;
    int admit_percent = 100;
    int ready_percent = 100;
    int content = 0;

    int max_stage = 0;
    int max_queue = 0;
    int max_tokens = 0;
    int max_in_flight = 0;

    function automatic int select_qp(int fullness, int remaining);
        int effective;
        if (remaining <= 2) return 7;
        effective = fullness + ((211 - 12 * remaining) > 0 ? 211 - 12 * remaining : 0);
        for (int q = 0; q < 7; q++) if (effective <= THRESHOLD[q]) return q;
        return 7;
    endfunction

    function automatic int pick_length(int qp, int remaining);
        int top;
        top = MAXBITS[qp];
        if (remaining == 1) return 3;
        case (content)
            0:       return ($urandom_range(9) < 7) ? top : $urandom_range(top, 3);
            1:       return $urandom_range((top < 20) ? top : 20, 3);
            default: return $urandom_range(top, 3);
        endcase
    endfunction

    // Job of random group codes with the expected words in demand order
    task automatic build_job(int width, int height, int rows);
        int           pixels;
        int           group_count;
        int           tile_words;
        int           fullness [3];
        int           held [3];
        int           words_left [3];
        logic [255:0] stream [3];
        int           stream_bits [3];
        word_t        words_0 [$];
        word_t        words_1 [$];
        word_t        words_2 [$];
        logic [1:0]   tokens [$];
        int           row_words;

        pixels = width * height;
        group_count = (pixels + 2) / 3;
        tile_words = pixels / 16;
        row_words = 3 * tile_words;
        groups.delete();
        expected.delete();

        for (int row = 0; row < rows; row++) begin
            for (int c = 0; c < 3; c++) begin
                fullness[c] = 0;
                held[c] = 0;
                words_left[c] = tile_words;
                stream[c] = '0;
                stream_bits[c] = 0;
            end

            for (int g = 0; g < group_count; g++) begin
                for (int c = 0; c < 3; c++) begin
                    group_t group;
                    int remaining;
                    int qp;
                    int length;
                    int drain;
                    int padding;
                    int code_length;
                    logic [111:0] noise;

                    remaining = group_count - g;
                    qp = select_qp(fullness[c], remaining);
                    length = pick_length(qp, remaining);
                    drain = 8 * ((pixels - 3 * g < 3) ? pixels - 3 * g : 3);
                    padding = (drain - fullness[c] - length > 0) ? drain - fullness[c] - length : 0;
                    fullness[c] = (fullness[c] + length - drain > 0) ? fullness[c] + length - drain : 0;
                    code_length = length + padding;

                    group.col = 2'(c);
                    group.len = 7'(code_length);
                    group.tile_last = (g == group_count - 1);
                    group.demand = held[c] < 112 && words_left[c] > 0;
                    if (group.demand) begin
                        held[c] += 128;
                        words_left[c]--;
                        tokens.push_back(2'(c));
                    end
                    held[c] -= code_length;
                    if (held[c] < 0) begin
                        errors++;
                        $display("bench: aligner underflow");
                    end

                    // Code bits, zero padding, undefined bits above the length
                    noise = 112'({$urandom, $urandom, $urandom, $urandom});
                    group.bits = 112'({$urandom, $urandom, $urandom, $urandom});
                    for (int b = 0; b < 112; b++) begin
                        if (b >= length && b < code_length) group.bits[b] = 1'b0;
                        if (b >= code_length) group.bits[b] = noise[b];
                    end
                    groups.push_back(group);

                    for (int b = 0; b < code_length; b++) stream[c][stream_bits[c] + b] = group.bits[b];
                    stream_bits[c] += code_length;
                    if (stream_bits[c] >= 128) begin
                        word_t word;
                        word.data = stream[c][127:0];
                        word.col = 2'(c);
                        word.last = 1'b0;
                        case (c)
                            0:       words_0.push_back(word);
                            1:       words_1.push_back(word);
                            default: words_2.push_back(word);
                        endcase
                        stream[c] = stream[c] >> 128;
                        stream_bits[c] -= 128;
                    end
                end
            end

            for (int c = 0; c < 3; c++) begin
                if (fullness[c] != 0 || held[c] != 0 || words_left[c] != 0 || stream_bits[c] != 0) begin
                    errors++;
                    $display("bench: tile column %0d ends unbalanced", c);
                end
            end
        end

        foreach (tokens[i]) begin
            word_t word;
            case (tokens[i])
                2'd0:    word = words_0.pop_front();
                2'd1:    word = words_1.pop_front();
                default: word = words_2.pop_front();
            endcase
            word.last = ((expected.size() + 1) % row_words) == 0;
            expected.push_back(word);
        end
        group_index = 0;
        word_index = 0;
    endtask

    // One cycle: output handshake, then slots and codes
    task automatic step(bit admit);
        @(negedge clk);
        cycle++;

        if (!rst) begin
            if ($countones(dut.slot_used) > max_stage) max_stage = $countones(dut.slot_used);
            for (int c = 0; c < 3; c++) if (int'(dut.queue_halves[c]) > max_queue) max_queue = int'(dut.queue_halves[c]);
            if (int'(dut.u_order.token_count) > max_tokens) max_tokens = int'(dut.u_order.token_count);
            if (int'(dut.in_flight) > max_in_flight) max_in_flight = int'(dut.in_flight);
        end

        // Output handshake at the coming edge
        ob_ready = $urandom_range(99) < ready_percent;
        if (!rst && ob_valid && ob_ready) begin
            if (word_index >= expected.size()) begin
                errors++;
                $display("extra word at cycle %0d", cycle);
            end else begin
                word_t want;
                want = expected[word_index];
                if (ob_data != want.data || ob_col != want.col || ob_last != want.last) begin
                    errors++;
                    if (errors < 10)
                        $display("word %0d cycle %0d: col %0d/%0d last %0d/%0d data %h want %h", word_index,
                                 cycle, ob_col, want.col, ob_last, want.last, ob_data, want.data);
                end
                if (pipe_done) begin
                    errors++;
                    $display("pipe_done before word %0d left", word_index);
                end
                word_index++;
                words_checked++;
            end
        end

        slot_valid = 1'b0;
        if (admit && out_room && group_index < groups.size() && $urandom_range(99) < admit_percent) begin
            group_t group;
            group = groups[group_index];
            group.due = cycle + longint'(latency);
            in_flight.push_back(group);
            group_index++;
            slot_valid = 1'b1;
        end

        code_valid = 1'b0;
        if (in_flight.size() > 0 && in_flight[0].due == cycle) begin
            group_t group;
            group = in_flight.pop_front();
            code_valid = 1'b1;
            code_col = group.col;
            code_bits = group.bits;
            code_len = group.len;
            code_demand = group.demand;
            code_tile_last = group.tile_last;
        end
    endtask

    task automatic run_job(int width, int height, int rows, int stall_at);
        longint last_progress;
        int     last_index;
        longint stall_end;

        build_job(width, height, rows);
        cfg_w = 8'(width);
        cfg_h = 8'(height);
        cfg_rows = 12'(rows);
        job_start = 1'b1;
        step(1'b0);
        job_start = 1'b0;

        last_progress = cycle;
        last_index = 0;
        stall_end = 0;
        while (!(pipe_done && word_index == expected.size())) begin
            int saved;
            saved = ready_percent;
            if (group_index >= stall_at && stall_end == 0) stall_end = cycle + 800;
            if (cycle < stall_end) ready_percent = 0;
            step(1'b1);
            ready_percent = saved;
            if (word_index != last_index || (group_index < groups.size() && out_room)) begin
                last_index = word_index;
                last_progress = cycle;
            end
            if (cycle - last_progress > 20000) begin
                errors++;
                $display("no progress at word %0d of %0d, group %0d of %0d", word_index,
                         expected.size(), group_index, groups.size());
                break;
            end
        end
        repeat (5) step(1'b0);
        if (!pipe_done) begin
            errors++;
            $display("pipe_done low after the job");
        end
        $display("job %0dx%0d rows %0d latency %0d content %0d ready %0d%%: %0d words, %0d errors",
                 width, height, rows, latency, content, ready_percent, expected.size(), errors);
    endtask

    initial begin
        repeat (3) step(1'b0);
        rst = 1'b0;
        step(1'b0);

        latency = 12;
        content = 0;
        ready_percent = 100;
        run_job(128, 8, 4, 1 << 30);

        latency = 20;
        ready_percent = 35;
        run_job(128, 8, 3, 400);

        latency = 7;
        content = 2;
        ready_percent = 60;
        admit_percent = 70;
        run_job(40, 2, 6, 100);

        latency = 16;
        content = 1;
        ready_percent = 90;
        admit_percent = 100;
        run_job(128, 1, 5, 1 << 30);

        latency = 24;
        content = 0;
        ready_percent = 50;
        run_job(24, 4, 8, 50);

        // Reset in mid-traffic, then a job in the first cycle after it
        latency = 10;
        content = 2;
        ready_percent = 70;
        build_job(128, 8, 2);
        cfg_w = 8'd128;
        cfg_h = 8'd8;
        cfg_rows = 12'd2;
        job_start = 1'b1;
        step(1'b0);
        job_start = 1'b0;
        repeat (300) step(1'b1);
        rst = 1'b1;
        step(1'b0);
        in_flight.delete();
        step(1'b0);
        rst = 1'b0;
        if (ob_valid || out_room || pipe_done) begin
            errors++;
            $display("outputs not idle after reset");
        end
        run_job(48, 2, 3, 200);

        $display("peaks: staging %0d words, column queue %0d halves, tokens %0d, groups in flight %0d",
                 max_stage, max_queue, max_tokens, max_in_flight);
        $display("%0d words checked, %0d errors", words_checked, errors);
        if (errors == 0 && words_checked > 1700) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

endmodule
