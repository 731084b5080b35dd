// Output order unit testbench: demand tokens in order, and a token group's clock only on a write into the group
module out_order_gate_tb;

    localparam int GROUPS = 2;

    logic         clk;
    logic         rst = 1'b1;
    logic         scan_en = 1'b0;
    logic         job_start = 1'b0;
    logic [7:0]   cfg_w = 8'd128;
    logic [7:0]   cfg_h = 8'd4;
    logic [11:0]  cfg_rows = 12'd4095;
    logic         token_valid = 1'b0;
    logic [1:0]   token_col = '0;
    logic [2:0]   word_ready = '0;
    logic         take_word;
    logic [1:0]   take_col;
    logic         ob_ren;
    logic [5:0]   ob_raddr;
    logic [63:0]  ob_rdata = '0;
    logic         ob_valid;
    logic         ob_ready = 1'b1;
    logic [127:0] ob_data;
    logic [1:0]   ob_col;
    logic         ob_last;
    logic         pipe_done;

    out_order dut (.*);

    initial clk = 1'b0;
    always #1 clk = ~clk;

    int         errors = 0;
    int         taken = 0;
    int         queued = 0;
    logic [1:0] tokens [$];
    int         write_pointer = 0;
    int         writes [GROUPS];
    int         edges [GROUPS];
    int         shift_edges [GROUPS];

    // Gated clock edges of each token group
    for (genvar g = 0; g < GROUPS; g++) begin : g_edges
        always @(posedge dut.g_token_group[g].group_clk) edges[g]++;
    end

    // Tokens leave in the order they came
    always @(posedge clk) begin
        if (!rst && take_word) begin
            if (tokens.size() == 0) begin
                errors++;
            end else begin
                logic [1:0] want;
                want = tokens.pop_front();
                taken++;
                if (take_col !== want) begin
                    errors++;
                    if (errors < 10) $display("token %0d: column %0d, want %0d", taken, take_col, want);
                end
            end
        end
    end

    task automatic put_token();
        token_valid = 1'b1;
        token_col = 2'($urandom_range(2));
        tokens.push_back(token_col);
        queued++;
        writes[write_pointer / (64 / GROUPS)]++;
        write_pointer = (write_pointer + 1) % 64;
    endtask

    task automatic step(bit allow_token);
        @(negedge clk);
        token_valid = 1'b0;
        if (allow_token && tokens.size() < 60 && $urandom_range(3) == 0) put_token();
        word_ready = 3'($urandom);
    endtask

    // Full queue of 64, held there by a write on every take
    int full_takes = 0;

    task automatic hold_full(int cycles);
        @(negedge clk);
        token_valid = 1'b0;
        word_ready = '0;
        while (tokens.size() < 64) begin
            @(negedge clk);
            put_token();
        end

        // The take is known only once the ready columns have settled
        repeat (cycles) begin
            @(negedge clk);
            token_valid = 1'b0;
            word_ready = 3'b111;
            #0;
            if (dut.token_count != 7'd64) begin
                errors++;
                $display("full queue holds %0d tokens", dut.token_count);
            end
            if (take_word) begin
                put_token();
                full_takes++;
            end
        end
    endtask

    initial begin
        repeat (3) @(negedge clk);
        rst = 1'b0;
        job_start = 1'b1;
        @(negedge clk);
        job_start = 1'b0;
        for (int g = 0; g < GROUPS; g++) begin
            writes[g] = 0;
            edges[g] = 0;
        end

        repeat (20000) step(1'b1);

        // Every gate opens on each of 50 edges in scan shift
        repeat (4) step(1'b0);
        for (int g = 0; g < GROUPS; g++) shift_edges[g] = edges[g];
        scan_en = 1'b1;
        repeat (50) step(1'b0);
        scan_en = 1'b0;
        for (int g = 0; g < GROUPS; g++) shift_edges[g] = edges[g] - shift_edges[g];

        repeat (2000) step(1'b1);
        hold_full(400);
        repeat (2000) step(1'b1);
        step(1'b0);
        word_ready = 3'b111;
        repeat (400) @(negedge clk);

        for (int g = 0; g < GROUPS; g++) begin
            if (shift_edges[g] != 50 || edges[g] - shift_edges[g] != writes[g]) begin
                errors++;
                $display("group %0d: %0d clock edges for %0d writes, %0d in scan shift", g, edges[g], writes[g],
                         shift_edges[g]);
            end
        end
        if (tokens.size() != 0) errors++;

        $display("%0d tokens, %0d taken, %0d taken at full with a write, %0d errors", queued, taken, full_takes, errors);
        if (errors == 0 && taken > 4000 && full_takes > 100) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

endmodule
