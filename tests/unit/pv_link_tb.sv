`timescale 1ps / 1ps

module pv_link_tb;

    localparam int CLK_PERIOD = 833;
    localparam int CORE_RESET = 32;
    localparam int RESULT_CYCLE = 580;
    localparam int SOAK_REQUESTS = 600;

    logic clk = 1'b0;
    always #(CLK_PERIOD / 2) clk = ~clk;

    int errors = 0;
    int checks = 0;
    bit corrupt;

    task automatic check(input bit condition, input string what);
        checks++;
        if (!condition) begin
            errors++;
            if (errors < 30) begin
                $display("FAIL %s (time %0t)", what, $time);
            end
        end
    endtask

    // design
    logic         rst_n;
    logic         lk_in_valid;
    logic         lk_in_ready;
    logic [191:0] lk_in_data;
    logic         lk_out_valid;
    logic         lk_out_ready;
    logic [383:0] lk_out_data;
    logic         init_done;
    logic         step_valid;
    logic [2:0]   step_number;
    logic [9:0]   step_cycle;
    logic         link_idle;
    logic [191:0] step_vin;
    logic         flags_clear;
    logic         step_late;
    logic         result_valid;

    pv_link dut (
        .clk(clk),
        .rst_n(rst_n),
        .port_rst_n(rst_n),
        .lk_in_valid(lk_in_valid),
        .lk_in_ready(lk_in_ready),
        .lk_in_data(lk_in_data),
        .lk_out_valid(lk_out_valid),
        .lk_out_ready(lk_out_ready),
        .lk_out_data(lk_out_data),
        .init_done(init_done),
        .apply_busy(1'b0),
        .step_valid(step_valid),
        .step_number(step_number),
        .step_cycle(step_cycle),
        .link_idle(link_idle),
        .step_vin(step_vin),
        .flags_clear(flags_clear),
        .step_late(step_late),
        .result_valid(result_valid),
        .result_data(384'd0)
    );

    assign result_valid = step_cycle == 10'(RESULT_CYCLE);

    // ends of a transfer from the directed cases and from the soak
    logic clear_directed = 1'b0;
    logic clear_random = 1'b0;

    assign flags_clear = clear_directed || clear_random;

    // edges counted as cycle holds them before the edge; at a falling edge cycle is the next edge
    longint cycle = 0;
    longint accept_edge = -1;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && lk_in_valid && lk_in_ready) begin
            accept_edge <= cycle;
        end
    end

    // reference: late when 600 < N < 1024 for the cycles N between accepting edges, the first request after
    // rst_n never; a late request wins over the end of a transfer in the same cycle
    logic   expect_late = 1'b0;
    longint expect_last = -1;

    always @(posedge clk) begin
        if (!rst_n) begin
            expect_late <= 1'b0;
            expect_last <= -1;
        end else if (lk_in_valid && lk_in_ready) begin
            if (expect_last >= 0 && cycle - expect_last > 600 && cycle - expect_last < 1024) begin
                expect_late <= 1'b1;
            end else if (flags_clear) begin
                expect_late <= 1'b0;
            end
            expect_last <= cycle;
        end else if (flags_clear) begin
            expect_late <= 1'b0;
        end
    end

    bit soak;

    always @(negedge clk) begin
        if (soak) begin
            check(step_late === expect_late, $sformatf("step_late %b, reference %b", step_late, expect_late));
        end
    end

    task automatic wait_edge(input longint target, input string what);
        @(negedge clk);
        check(cycle <= target, $sformatf("%s: edge %0d already passed", what, target));
        while (cycle < target) begin
            @(negedge clk);
        end
    endtask

    task automatic reset_core();
        @(negedge clk);
        rst_n = 1'b0;
        lk_in_valid = 1'b0;
        repeat (CORE_RESET) begin
            @(negedge clk);
        end
        rst_n = 1'b1;
    endtask

    // the first request after a reset, offered at once and taken as soon as lk_in_ready rises
    task automatic first_request();
        lk_in_valid = 1'b1;
        lk_in_data = {6{$urandom()}};
        @(posedge clk);
        while (lk_in_ready !== 1'b1) begin
            @(posedge clk);
        end
        @(negedge clk);
        lk_in_valid = 1'b0;
    endtask

    // a request accepted exactly spacing cycles after the last, with a transfer ending in that cycle or not;
    // the result was taken as soon as it was valid
    task automatic request_at(input int spacing, input bit clear_with);
        longint target;
        target = accept_edge + spacing;
        wait_edge(target, $sformatf("request %0d cycles after the last", spacing));
        lk_in_valid = 1'b1;
        lk_in_data = {6{$urandom()}};
        clear_directed = clear_with;
        #1;
        check(lk_in_ready === 1'b1, $sformatf("lk_in_ready low %0d cycles after the last request", spacing));
        @(negedge clk);
        lk_in_valid = 1'b0;
        clear_directed = 1'b0;
        check(accept_edge == target, $sformatf("request accepted at edge %0d, not %0d", accept_edge, target));
    endtask

    // a request offered while the result waits with lk_out_ready low, which is taken at the edge taken
    // cycles after the last request; the request is accepted at the next edge
    task automatic request_held(input int taken);
        longint target;
        target = accept_edge + taken;
        lk_out_ready = 1'b0;
        @(negedge clk);
        lk_in_valid = 1'b1;
        lk_in_data = {6{$urandom()}};
        wait_edge(target, $sformatf("result taken %0d cycles after its request", taken));
        check(lk_out_valid === 1'b1, "result valid when it is taken");
        lk_out_ready = 1'b1;
        @(negedge clk);
        check(lk_in_ready === 1'b1, "lk_in_ready high after the result was taken");
        @(negedge clk);
        lk_in_valid = 1'b0;
        check(accept_edge == target + 1, $sformatf("held request accepted at edge %0d, not %0d", accept_edge,
                                                   target + 1));
    endtask

    task automatic clear_pulse();
        @(negedge clk);
        clear_directed = 1'b1;
        @(negedge clk);
        clear_directed = 1'b0;
    endtask

    int expectations = 0;

    task automatic expect_flag(input logic value, input string what);
        expectations++;
        if (corrupt && expectations == 5) begin
            value = !value;
        end
        check(step_late === value, $sformatf("%s: step_late %b, expected %b", what, step_late, value));
    endtask

    // random soak
    task automatic random_request();
        int pick;
        pick = $urandom_range(0, 19);
        if (pick == 0) begin
            reset_core();
            first_request();
        end else if (pick < 4) begin
            request_held($urandom_range(599, 1100));
        end else if (pick < 8) begin
            request_at(600 + $urandom_range(0, 1), $urandom_range(0, 1));
        end else if (pick < 12) begin
            request_at(1022 + $urandom_range(0, 3), $urandom_range(0, 1));
        end else begin
            request_at($urandom_range(600, 1200), $urandom_range(0, 3) == 0);
        end
    endtask

    initial begin
        corrupt = $test$plusargs("corrupt");
        rst_n = 1'b0;
        lk_in_valid = 1'b0;
        lk_in_data = '0;
        lk_out_ready = 1'b1;
        init_done = 1'b1;
        reset_core();

        // the first request after rst_n, then the edges of the window
        first_request();
        expect_flag(1'b0, "first request after rst_n");
        request_at(600, 1'b0);
        expect_flag(1'b0, "600 cycles");
        request_at(601, 1'b0);
        expect_flag(1'b1, "601 cycles");
        clear_pulse();
        expect_flag(1'b0, "end of a transfer");
        request_at(1023, 1'b0);
        expect_flag(1'b1, "1023 cycles");
        clear_pulse();
        request_at(1024, 1'b0);
        expect_flag(1'b0, "1024 cycles");
        request_at(1500, 1'b0);
        expect_flag(1'b0, "1500 cycles");

        // a late request and the end of a transfer in the same cycle
        request_at(601, 1'b1);
        expect_flag(1'b1, "late request as a transfer ends");
        request_at(600, 1'b1);
        expect_flag(1'b0, "request on time as a transfer ends");
        request_at(1023, 1'b1);
        expect_flag(1'b1, "1023 cycles as a transfer ends");

        // requests held off by lk_out_ready
        clear_pulse();
        request_held(599);
        expect_flag(1'b0, "held to 600 cycles");
        request_held(600);
        expect_flag(1'b1, "held to 601 cycles");
        clear_pulse();
        request_held(1023);
        expect_flag(1'b0, "held to 1024 cycles");
        request_held(1022);
        expect_flag(1'b1, "held to 1023 cycles");

        // rst_n clears the flag, and the first request after it is not late, though it comes 601 to 1023
        // cycles after the last one
        repeat (650) begin
            @(negedge clk);
        end
        reset_core();
        expect_flag(1'b0, "after rst_n");
        first_request();
        expect_flag(1'b0, "first request after rst_n");

        // random soak against the reference, with transfers that end at random
        soak = 1'b1;
        fork
            begin
                for (int index = 0; index < SOAK_REQUESTS; index++) begin
                    random_request();
                end
            end
            begin
                forever begin
                    @(negedge clk);
                    clear_random = $urandom_range(0, 299) == 0;
                end
            end
        join_any
        soak = 1'b0;

        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
