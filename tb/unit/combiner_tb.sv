// Combiner unit testbench: every raster op, random blends, and all 2^24 blend inputs
module combiner_tb;

    logic        clk;
    logic        rst = 1'b1;
    logic [4:0]  cfg_op = '0;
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
        logic [1:0]  col;
        longint      due;
    } slot_t;

    slot_t  admitted [$];
    slot_t  expected [$];
    longint cycle = 0;
    int     latency = 8;
    int     slot_percent = 100;
    int     errors = 0;
    longint checked = 0;
    logic [1:0] next_col = 0;

    // Exhaustive blend sweep
    bit      sweep = 1'b0;
    bit      sweep_done = 1'b0;
    int      sweep_alpha = 0;
    int      sweep_pair = 0;

    function automatic logic [7:0] blend_ref(int s, int d, int a);
        int x;
        x = s * a + d * (255 - a);
        return 8'((2 * x + 255) / 510);
    endfunction

    function automatic logic [7:0] raster_ref(logic [3:0] op, logic [7:0] s, logic [7:0] d);
        logic [7:0] r;
        for (int b = 0; b < 8; b++) r[b] = op[{s[b], d[b]}];
        return r;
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
                if (slot.strb[4*p +: 4] == 4'd0)
                    out[24*p+8*c +: 8] = d;
                else if (op[4])
                    out[24*p+8*c +: 8] = blend_ref(int'(s), int'(d), int'(a));
                else
                    out[24*p+8*c +: 8] = raster_ref(op[3:0], s, d);
            end
        end
        return out;
    endfunction

    function automatic slot_t random_slot();
        slot_t slot;
        slot.span = {$urandom, $urandom, $urandom};
        slot.dest = 72'({$urandom, $urandom, $urandom});
        for (int p = 0; p < 3; p++) begin
            case ($urandom_range(3))
                0:       slot.strb[4*p +: 4] = 4'h0;
                1:       slot.strb[4*p +: 4] = 4'(($urandom_range(14)) + 1);
                default: slot.strb[4*p +: 4] = 4'hf;
            endcase
            if ($urandom_range(7) == 0) slot.span[32*p+24 +: 8] = ($urandom_range(1) == 0) ? 8'd0 : 8'd255;
        end
        return slot;
    endfunction

    function automatic slot_t sweep_slot();
        slot_t slot;
        slot.strb = 12'hfff;
        for (int p = 0; p < 3; p++) begin
            slot.span[32*p+24 +: 8] = 8'(sweep_alpha);
            for (int c = 0; c < 3; c++) begin
                int pair;
                pair = (sweep_pair + c > 65535) ? 65535 : sweep_pair + c;
                slot.span[32*p+8*c +: 8] = 8'(pair >> 8);
                slot.dest[24*p+8*c +: 8] = 8'(pair);
            end
            if (!sweep_done) begin
                sweep_pair += 3;
                if (sweep_pair > 65535) begin
                    sweep_pair = 0;
                    if (sweep_alpha == 255) sweep_done = 1'b1;
                    else sweep_alpha++;
                end
            end
        end
        return slot;
    endfunction

    // Drive slots and decoded groups
    task automatic step(bit allow_slot);
        @(negedge clk);
        cycle++;
        check();

        span_valid = 1'b0;
        if (allow_slot && !(sweep && sweep_done) && $urandom_range(99) < slot_percent) begin
            slot_t slot;
            slot = sweep ? sweep_slot() : random_slot();
            slot.col = next_col;
            next_col = (next_col == 2) ? 2'd0 : next_col + 2'd1;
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
            dec_col = slot.col;
            dec_pixels = slot.dest;
            slot.result = group_ref(cfg_op, slot);
            slot.due = cycle + 3;
            expected.push_back(slot);
        end
    endtask

    // Check the encoder side
    task automatic check();
        if (!rst && enc_valid) begin
            if (expected.size() == 0) begin
                errors++;
                if (errors < 10) $display("unexpected group at cycle %0d", cycle);
            end else begin
                slot_t want;
                want = expected.pop_front();
                checked++;
                if (want.due != cycle || enc_col != want.col || enc_pixels != want.result) begin
                    errors++;
                    if (errors < 10)
                        $display("op %h cycle %0d due %0d col %0d/%0d got %h want %h", cfg_op, cycle,
                                 want.due, enc_col, want.col, enc_pixels, want.result);
                end
            end
        end
    endtask

    task automatic drain();
        while (admitted.size() > 0 || expected.size() > 0) step(1'b0);
        repeat (4) step(1'b0);
    endtask

    task automatic run_random(logic [4:0] op, int groups);
        cfg_op = op;
        for (int g = 0; g < groups; g++) step(1'b1);
        drain();
    endtask

    initial begin
        repeat (3) step(1'b0);
        rst = 1'b0;

        // Every raster op, full rate and with bubbles
        for (int op = 0; op < 16; op++) begin
            latency = $urandom_range(1, 15);
            slot_percent = (op % 2 == 0) ? 100 : 60;
            run_random(5'(op), 2000);
        end

        // Random blends
        latency = 15;
        slot_percent = 100;
        run_random(5'h10, 20000);
        latency = 3;
        slot_percent = 50;
        run_random(5'h10, 20000);

        // Reset in mid-traffic
        cfg_op = 5'h06;
        for (int g = 0; g < 10; g++) step(1'b1);
        rst = 1'b1;
        step(1'b0);
        admitted.delete();
        expected.delete();
        step(1'b0);
        rst = 1'b0;
        if (enc_valid) begin
            errors++;
            $display("enc_valid high after reset");
        end
        run_random(5'h06, 500);

        // Every blend input
        cfg_op = 5'h10;
        latency = 12;
        slot_percent = 100;
        sweep = 1'b1;
        while (!sweep_done) step(1'b1);
        drain();

        $display("%0d groups checked, %0d errors", checked, errors);
        if (errors == 0 && checked > 1_800_000) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

endmodule
