`timescale 1ps/1ps

module pv_scan_tb #(
    parameter int CHAINS = 16,
    parameter int MAX_LENGTH = 1024,
    parameter int PERIOD_PS = 10000
);

    // walking one after a flush of zeros, then a pseudo-random tail longer than any chain
    localparam int ONE_CYCLE = MAX_LENGTH;
    localparam int RANDOM_START = 2 * MAX_LENGTH + 1;
    localparam int RANDOM_CYCLES = MAX_LENGTH + 64;
    localparam int DRIVE_CYCLES = RANDOM_START + RANDOM_CYCLES;
    localparam int CYCLES = DRIVE_CYCLES + MAX_LENGTH;
    localparam int REPORTED = 4;

    logic              clk = 1'b0;
    logic              rg_clk = 1'b0;
    logic              scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    // Functional inputs are idle and both resets are released, so that no clock gate is held open
    // by a reset while the chains shift.
`ifdef SCAN_ENGINE
    pv_engine dut (
        .clk(clk),
        .rst_n(1'b1),
        .lk_in_valid(1'b0),
        .lk_in_ready(),
        .lk_in_data(192'd0),
        .lk_out_valid(),
        .lk_out_ready(1'b0),
        .lk_out_data(),
        .fs_tvalid(1'b0),
        .fs_tready(),
        .fs_tdata(64'd0),
        .fs_tlast(1'b0),
        .rg_clk(rg_clk),
        .rg_rst_n(1'b1),
        .rg_in_valid(1'b0),
        .rg_in_data(16'd0),
        .rg_out_valid(),
        .rg_out_data(),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );
`else
    pv_tile dut (
        .clk(clk),
        .rst_n(1'b1),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .step_valid(1'b0),
        .step_active(1'b0),
        .step_vin(24'd0),
        .res_valid(),
        .res_string(),
        .res_current(),
        .res_conductance(),
        .op_valid(1'b0),
        .op_addr(7'd0),
        .op_data(64'd0),
        .cfg_valid(1'b0),
        .cfg_addr(5'd0),
        .cfg_data(24'd0)
    );
`endif

    int   length [CHAINS];
    bit   invert [CHAINS];
    bit   stimulus [CHAINS][DRIVE_CYCLES];
    int   mismatches [CHAINS];
    int   returned [CHAINS];
    int   first_wrong [CHAINS];
    logic first_seen [CHAINS];
    logic observed;
    bit   expected;

    // chain table, one line a chain: index, flop count, inversion
    task automatic read_chains();
        string path;
        int    file;
        int    index;
        int    flops;
        int    inverting;
        int    lines;
        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "no +chains=FILE");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        for (int c = 0; c < CHAINS; c++) begin
            length[c] = 0;
        end
        lines = 0;
        while ($fscanf(file, "%d %d %d", index, flops, inverting) == 3) begin
            if (index < 0 || index >= CHAINS || flops < 1 || flops > MAX_LENGTH) begin
                $fatal(1, "chain table line %0d: chain %0d, %0d flops", lines + 1, index, flops);
            end
            length[index] = flops;
            invert[index] = inverting[0];
            lines++;
        end
        $fclose(file);
        for (int c = 0; c < CHAINS; c++) begin
            if (length[c] == 0) begin
                $fatal(1, "chain %0d is missing from %s", c, path);
            end
        end
    endtask

    task automatic make_stimulus(int seed_value);
        bit [31:0] state;
        for (int c = 0; c < CHAINS; c++) begin
            state = 32'h2545f491 ^ (32'(c) * 32'h9e3779b9) ^ 32'(seed_value);
            if (state == 0) begin
                state = 32'h1;
            end
            for (int k = 0; k < DRIVE_CYCLES; k++) begin
                if (k < RANDOM_START) begin
                    stimulus[c][k] = (k == ONE_CYCLE);
                end else begin
                    state ^= state << 13;
                    state ^= state >> 17;
                    state ^= state << 5;
                    stimulus[c][k] = state[0];
                end
            end
        end
    endtask

    function automatic bit sent(int c, int k);
        return k < DRIVE_CYCLES ? stimulus[c][k] : 1'b0;
    endfunction

    int    seed;
    int    failed;
    int    cycles_run;
    string comeback;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        read_chains();
        make_stimulus(seed);
        for (int c = 0; c < CHAINS; c++) begin
            mismatches[c] = 0;
            returned[c] = -1;
        end
        failed = 0;

        // Cycle k samples scan_out a quarter period after the falling edge, then drives bit k, which
        // the next rising edge takes. A chain of n flops shows bit k at cycle k + n.
        #(PERIOD_PS * 3 / 4);
        for (int k = 0; k < CYCLES; k++) begin
            for (int c = 0; c < CHAINS; c++) begin
                observed = scan_out[c];
                if (k > ONE_CYCLE && returned[c] < 0 && observed === !invert[c]) begin
                    returned[c] = k - ONE_CYCLE;
                end
                if (k >= length[c]) begin
                    expected = sent(c, k - length[c]) ^ invert[c];
                    if (observed !== expected) begin
                        if (mismatches[c] < REPORTED) begin
                            $display("chain %0d: cycle %0d scan_out %b, expected %b", c, k, observed, expected);
                        end
                        if (mismatches[c] == 0) begin
                            first_wrong[c] = k;
                            first_seen[c] = observed;
                            failed++;
                        end
                        mismatches[c]++;
                    end
                end
            end
            cycles_run = k + 1;

            // once every chain has failed, the rest of the shift tells nothing new
            if (failed == CHAINS) begin
                break;
            end
            for (int c = 0; c < CHAINS; c++) begin
                scan_in[c] = sent(c, k);
            end
            #(PERIOD_PS / 4);
            clk = 1'b1;
            rg_clk = 1'b1;
            #(PERIOD_PS / 2);
            clk = 1'b0;
            rg_clk = 1'b0;
            #(PERIOD_PS / 4);
        end

        for (int c = 0; c < CHAINS; c++) begin
            if (mismatches[c] != 0) begin
                if (returned[c] < 0) begin
                    comeback = "the walking one did not come back";
                end else begin
                    comeback = $sformatf("the walking one came back after %0d cycles", returned[c]);
                end
                $display("chain %0d: first wrong at cycle %0d (%b), wrong cycles: %0d; %s, expected after %0d (%s)",
                         c, first_wrong[c], first_seen[c], mismatches[c], comeback, length[c],
                         invert[c] ? "inverting" : "not inverting");
            end
        end
        $display("scan shift: %0d chains, %0d passed, %0d failed, %0d of %0d cycles", CHAINS, CHAINS - failed, failed,
                 cycles_run, CYCLES);
        if (failed != 0) begin
            $fatal(1, "scan shift failed");
        end
        $finish;
    end

endmodule
