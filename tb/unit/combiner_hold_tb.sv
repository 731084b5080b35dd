// Combiner unit testbench: raster-op and blend jobs in turn, with the state that must hold outside a blend slot
module combiner_hold_tb;

    logic        clk;
    logic        rst = 1'b1;
    logic [4:0]  cfg_op = 5'h10;
    logic        span_valid = 1'b0;
    logic [95:0] span_pixels = '0;
    logic [11:0] span_strb = '0;
    logic        dec_valid = 1'b0;
    logic [1:0]  dec_col = '0;
    logic [71:0] dec_pixels = '0;
    logic        enc_valid;
    logic [1:0]  enc_col;
    logic [71:0] enc_pixels;

    combiner dut (.*);

    initial clk = 1'b0;
    always #1 clk = ~clk;

    typedef struct {
        logic [95:0] span;
        logic [11:0] strb;
        logic [71:0] dest;
        logic [71:0] result;
        longint      due;
    } slot_t;

    slot_t  admitted [$];
    slot_t  expected [$];
    longint cycle = 0;
    int     latency = 4;
    int     errors = 0;
    int     hold_errors = 0;
    longint checked = 0;
    longint raster_slots = 0;

    function automatic logic [7:0] blend_ref(int s, int d, int a);
        int x;
        x = s * a + d * (255 - a);
        return 8'((2 * x + 255) / 510);
    endfunction

    function automatic logic [71:0] group_ref(logic [4:0] op, slot_t slot);
        logic [71:0] out;
        for (int p = 0; p < 3; p++) begin
            for (int c = 0; c < 3; c++) begin
                logic [7:0] s;
                logic [7:0] d;
                logic [7:0] a;
                s = slot.span[32*p+8*c +: 8];
                a = slot.span[32*p+24 +: 8];
                d = slot.dest[24*p+8*c +: 8];
                if (slot.strb[4*p +: 4] == 4'd0) begin
                    out[24*p+8*c +: 8] = d;
                end else if (op[4]) begin
                    out[24*p+8*c +: 8] = blend_ref(int'(s), int'(d), int'(a));
                end else begin
                    for (int b = 0; b < 8; b++) out[24*p+8*c+b] = op[{s[b], d[b]}];
                end
            end
        end
        return out;
    endfunction

    // Held state in raster-op mode
    always @(posedge clk) begin
        if (!rst && !cfg_op[4]) begin
            if (dut.load_mix_high) hold_errors++;
            for (int p = 0; p < 3; p++) begin
                if (dut.span_written[32*p+24 +: 8] !== 8'd0) hold_errors++;
            end
        end
    end

    // Blend operands scrambled between jobs
    // A scan load can leave them at any value. The high byte of the mix stage
    // must then hold until the next blend slot loads new operands, so a load
    // on any other slot or idle cycle shows as a change.
    event scramble;

    for (genvar p = 0; p < 3; p++) begin : g_scramble
        logic [7:0] alpha_value;

        always @(scramble) begin
            alpha_value = 8'($urandom);
            force dut.alpha_1[p] = alpha_value;
            release dut.alpha_1[p];
        end

        for (genvar c = 0; c < 3; c++) begin : g_channel
            logic [7:0] source_value;
            logic [7:0] dest_value;

            always @(scramble) begin
                source_value = 8'($urandom);
                dest_value = 8'($urandom);
                force dut.source_1[p][c] = source_value;
                force dut.dest_1[p][c] = dest_value;
                release dut.source_1[p][c];
                release dut.dest_1[p][c];
            end
        end
    end

    // High byte of the mix stage
    logic [7:0] high_before [3][3];
    logic       blend_slot_before = 1'b0;
    longint     high_changes = 0;

    task automatic check_high();
        for (int p = 0; p < 3; p++) begin
            for (int c = 0; c < 3; c++) begin
                if (dut.mix_2[p][c][15:8] !== high_before[p][c]) begin
                    if (blend_slot_before) high_changes++;
                    else if (!rst) hold_errors++;
                end
                high_before[p][c] = dut.mix_2[p][c][15:8];
            end
        end
        blend_slot_before = dut.valid_1 && cfg_op[4];
    endtask

    // Drive slots and decoded groups
    task automatic step(bit allow_slot);
        @(negedge clk);
        cycle++;
        check();
        check_high();

        span_valid = 1'b0;
        if (allow_slot) begin
            slot_t slot;
            slot.span = {$urandom, $urandom, $urandom};
            slot.dest = 72'({$urandom, $urandom, $urandom});
            slot.strb = ($urandom_range(3) == 0) ? 12'($urandom) : 12'hfff;
            slot.due = cycle + longint'(latency);
            span_valid = 1'b1;
            span_pixels = slot.span;
            span_strb = slot.strb;
            admitted.push_back(slot);
        end

        dec_valid = 1'b0;
        if (admitted.size() > 0 && admitted[0].due == cycle) begin
            slot_t slot;
            slot = admitted.pop_front();
            dec_valid = 1'b1;
            dec_col = 2'(cycle % 3);
            dec_pixels = slot.dest;
            slot.result = group_ref(cfg_op, slot);
            slot.due = cycle + 3;
            expected.push_back(slot);
            if (!cfg_op[4]) raster_slots++;
        end
    endtask

    task automatic check();
        if (!rst && enc_valid) begin
            if (expected.size() == 0) begin
                errors++;
            end else begin
                slot_t want;
                want = expected.pop_front();
                checked++;
                if (want.due != cycle || enc_pixels != want.result) begin
                    errors++;
                    if (errors < 10)
                        $display("op %h cycle %0d got %h want %h", cfg_op, cycle, enc_pixels, want.result);
                end
            end
        end
    endtask

    // A job of one operation, drained before the next, as the core runs them
    task automatic job(logic [4:0] op, int groups);
        cfg_op = op;
        latency = $urandom_range(1, 15);
        for (int g = 0; g < groups; g++) step($urandom_range(3) != 0);
        while (admitted.size() > 0 || expected.size() > 0) step(1'b0);
        repeat (4) step(1'b0);
        -> scramble;
    endtask

    initial begin
        repeat (3) step(1'b0);
        rst = 1'b0;

        for (int round = 0; round < 200; round++) begin
            job(5'h10, $urandom_range(1, 40));
            job(5'($urandom_range(15)), $urandom_range(1, 40));
        end

        $display("%0d groups checked (%0d raster-op), %0d errors, %0d hold errors, %0d high-byte loads", checked,
                 raster_slots, errors, hold_errors, high_changes);
        if (errors == 0 && hold_errors == 0 && raster_slots > 1000 && high_changes > 1000) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

endmodule
