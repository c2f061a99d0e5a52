`timescale 1ns / 1ps

module pv_engine_smoke_tb;

    localparam int WRITES = 64;
    localparam int REQUESTS = 10;
    localparam int LATENCY_LIMIT = 590;

    logic clk = 1'b0;
    logic rg_clk = 1'b0;

    always #0.4167 clk = ~clk;

    initial begin
        #3.3;
        forever #5 rg_clk = ~rg_clk;
    end

    int cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    int errors = 0;
    int checks = 0;

    task automatic check(input logic ok, input string what);
        checks++;
        if (!ok) begin
            errors++;
            if (errors <= 20) begin
                $display("FAIL cycle %0d: %s", cycle, what);
            end
        end
    endtask

    // vectors from the runner
    // every file ends in a marker word of all ones, so a short file is caught in
    // two-state simulation too
    logic [47:0]  vec_write [WRITES + 1];
    logic [63:0]  vec_frame [641];
    logic [23:0]  vec_vin [REQUESTS * 8 + 1];
    logic [23:0]  vec_expect [REQUESTS * 16 + 1];
    int           write_count = 0;

    logic         rst_n;
    logic         rg_rst_n;
    logic         lk_in_valid;
    logic         lk_in_ready;
    logic [191:0] lk_in_data;
    logic         lk_out_valid;
    logic         lk_out_ready;
    logic [383:0] lk_out_data;
    logic         fs_tvalid;
    logic         fs_tready;
    logic [63:0]  fs_tdata;
    logic         fs_tlast;
    logic         rg_in_valid;
    logic [15:0]  rg_in_data;
    logic         rg_out_valid;
    logic [15:0]  rg_out_data;
    logic [143:0] scan_out;

    pv_engine dut (
        .clk(clk),
        .rst_n(rst_n),
        .lk_in_valid(lk_in_valid),
        .lk_in_ready(lk_in_ready),
        .lk_in_data(lk_in_data),
        .lk_out_valid(lk_out_valid),
        .lk_out_ready(lk_out_ready),
        .lk_out_data(lk_out_data),
        .fs_tvalid(fs_tvalid),
        .fs_tready(fs_tready),
        .fs_tdata(fs_tdata),
        .fs_tlast(fs_tlast),
        .rg_clk(rg_clk),
        .rg_rst_n(rg_rst_n),
        .rg_in_valid(rg_in_valid),
        .rg_in_data(rg_in_data),
        .rg_out_valid(rg_out_valid),
        .rg_out_data(rg_out_data),
        .scan_en(1'b0),
        .scan_in('0),
        .scan_out(scan_out)
    );

    always @(posedge clk) begin
        if (rst_n === 1'b0) begin
            check(!lk_in_ready && !lk_out_valid && !fs_tready, "a handshake is open during reset");
        end
    end

    // ring words leaving the node
    logic [15:0] ring_out [$];

    always @(posedge rg_clk) begin
        if (rg_out_valid) begin
            ring_out.push_back(rg_out_data);
        end
    end

    task automatic packet(input logic [1:0] operation, input logic [9:0] address, input logic [31:0] data);
        logic [15:0] words [3];
        words[0] = {4'd3, operation, address};
        words[1] = data[31:16];
        words[2] = data[15:0];
        for (int i = 0; i < 3; i++) begin
            @(negedge rg_clk);
            rg_in_valid = 1'b1;
            rg_in_data = words[i];
        end
        @(negedge rg_clk);
        rg_in_valid = 1'b0;
        repeat (2) @(negedge rg_clk);
    endtask

    task automatic wait_ready(input int limit);
        int waited = 0;
        while (!lk_in_ready && waited < limit) begin
            @(negedge clk);
            waited++;
        end
        check(lk_in_ready, $sformatf("not ready after %0d cycles", limit));
    endtask

    task automatic frame(input int index);
        for (int i = 0; i < 320;) begin
            @(negedge clk);
            fs_tvalid = 1'b1;
            fs_tdata = vec_frame[320 * index + i];
            fs_tlast = i == 319;
            @(posedge clk);
            if (fs_tready) begin
                i++;
            end
        end
        @(negedge clk);
        fs_tvalid = 1'b0;
        fs_tlast = 1'b0;
    endtask

    // latency from the accepting edge to the edge that first sees lk_out_valid
    int   latency_max = 0;
    int   accept_cycle = 0;
    logic latency_open = 1'b0;

    always @(posedge clk) begin
        if (lk_in_valid && lk_in_ready) begin
            accept_cycle = cycle;
            latency_open = 1'b1;
        end
        if (lk_out_valid && latency_open) begin
            latency_open = 1'b0;
            check(cycle - accept_cycle <= LATENCY_LIMIT, $sformatf("latency %0d", cycle - accept_cycle));
            if (cycle - accept_cycle > latency_max) begin
                latency_max = cycle - accept_cycle;
            end
        end
    end

    task automatic request(input int r);
        int waited = 0;
        @(negedge clk);
        lk_in_valid = 1'b1;
        for (int t = 0; t < 8; t++) begin
            lk_in_data[24 * t +: 24] = vec_vin[8 * r + t];
        end
        do begin
            @(posedge clk);
        end while (!lk_in_ready);
        @(negedge clk);
        lk_in_valid = 1'b0;
        while (!lk_out_valid && waited < 1000) begin
            @(negedge clk);
            waited++;
        end
        check(lk_out_valid, $sformatf("no result for request %0d", r));
        for (int w = 0; w < 16; w++) begin
            check(lk_out_data[24 * w +: 24] === vec_expect[16 * r + w], $sformatf("request %0d word %0d: %06h, expected %06h",
                r, w, lk_out_data[24 * w +: 24], vec_expect[16 * r + w]));
        end
        @(negedge clk);
    endtask

    initial begin
        string dir;
        if (!$value$plusargs("vectors=%s", dir)) begin
            $fatal(1, "no +vectors=DIR");
        end
        $readmemh({dir, "/writes.hex"}, vec_write);
        $readmemh({dir, "/frames.hex"}, vec_frame);
        $readmemh({dir, "/vin.hex"}, vec_vin);
        $readmemh({dir, "/expect.hex"}, vec_expect);
        while (write_count < WRITES && vec_write[write_count] != '1) begin
            write_count++;
        end
        if (vec_write[write_count] != '1 || vec_frame[640] != '1 || vec_vin[REQUESTS * 8] != '1
                || vec_expect[REQUESTS * 16] != '1) begin
            $fatal(1, "vectors incomplete");
        end

        rst_n = 1'b0;
        rg_rst_n = 1'b0;
        lk_in_valid = 1'b0;
        lk_in_data = '0;
        lk_out_ready = 1'b1;
        fs_tvalid = 1'b0;
        fs_tdata = '0;
        fs_tlast = 1'b0;
        rg_in_valid = 1'b0;
        rg_in_data = '0;

        repeat (8) @(negedge rg_clk);
        rg_rst_n = 1'b1;
        rst_n = 1'b1;
        wait_ready(5000);
        check(scan_out == '0, "scan_out not tied low");

        // configuration, applied at once
        for (int i = 0; i < write_count; i++) begin
            packet(2'd1, vec_write[i][41:32], vec_write[i][31:0]);
        end
        repeat (1100) @(negedge clk);
        ring_out.delete();
        packet(2'd3, 10'd0, 32'd0);
        check(ring_out.size() == 3 && ring_out[2] == 16'h0001, "commit not accepted");
        repeat (200) @(negedge clk);
        wait_ready(5000);

        frame(0);
        request(0);
        frame(1);
        for (int r = 1; r < REQUESTS; r++) begin
            request(r);
        end

        repeat (20) @(negedge clk);
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("checks %0d, errors %0d", checks, errors);
        if (errors == 0 && checks > REQUESTS * 16) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL watchdog");
        $finish;
    end

endmodule
