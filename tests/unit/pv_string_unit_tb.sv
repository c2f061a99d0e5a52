module pv_string_unit_tb;

    import pv_lane_pkg::*;

    localparam int LANES = 2;
    localparam int MAX_CYCLES = 1 << 17;

    logic                   clk = 1'b0;
    logic                   rst_n;
    logic                   early_valid;
    logic [4:0]             early_issue;
    logic                   lane_valid;
    lane_tag_t              lane_tag;
    logic [LANES-1:0][23:0] lane_vo;
    logic [LANES-1:0][23:0] lane_ro;
    logic [LANES-1:0][23:0] lane_vn;
    logic [LANES-1:0][23:0] lane_rn;
    logic [LANES-1:0][23:0] lane_id;
    logic [LANES-1:0]       lane_start_zero;
    logic [LANES-1:0]       lane_vn_over;
    logic                   fresh;
    logic [23:0]            step_vin;
    logic [23:0]            imax;
    logic [23:0]            dimax;
    logic [23:0]            gceil;
    logic [3:0]             string_enable;
    logic                   cold_start;
    logic [3:0][23:0]       i_cur;
    logic [3:0][23:0]       di;
    logic [3:0]             cold;
    logic                   res_valid;
    logic [1:0]             res_string;
    logic [23:0]            res_current;
    logic [23:0]            res_conductance;

    pv_string_unit #(.LANES(LANES)) dut (.*);

    always #1 clk = ~clk;

    // one record per cycle
    // stimulus: {fresh, cold_start, step_vin, imax, dimax, gceil, string_enable, early_valid, early_issue,
    //            lane_valid, lane_tag, lane_vn_over, lane_start_zero, lane 1 {vo, ro, vn, rn, id},
    //            lane 0 {vo, ro, vn, rn, id}}
    // expected: {res_valid, res_string, res_current, res_conductance, cold, i_cur[3:0], di[3:0]}
    logic [363:0] stimulus [MAX_CYCLES];
    logic [247:0] expected [MAX_CYCLES];

    int errors = 0;
    int failed = 0;

    function automatic string f24_text(input logic [23:0] value);
        real magnitude;
        magnitude = (value[22:15] == 8'd0) ? 0.0 : (1.0 + value[14:0] / 32768.0) * $pow(2.0, real'(value[22:15]) - 127.0);
        return $sformatf("%06h (%s%g)", value, value[23] ? "-" : "", magnitude);
    endfunction

    function automatic bit differs(input int cycle, input string name, input logic [23:0] got, input logic [23:0] want);
        if (got === want) begin
            return 1'b0;
        end
        errors++;
        if (errors <= 12) begin
            $display("MISMATCH cycle %0d %s: got %s, expected %s", cycle, name, f24_text(got), f24_text(want));
        end
        return 1'b1;
    endfunction

    initial begin
        string stimulus_path;
        string expected_path;
        int    count;
        int    results;

        if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("expected=%s", expected_path)
                || !$value$plusargs("count=%d", count)) begin
            $fatal(1, "usage: +stimulus=FILE +expected=FILE +count=N");
        end
        if (count < 1 || count > MAX_CYCLES) begin
            $fatal(1, "cycle count %0d out of range", count);
        end
        $readmemh(stimulus_path, stimulus, 0, count - 1);
        $readmemh(expected_path, expected, 0, count - 1);

        rst_n = 1'b0;
        early_valid = 1'b0;
        lane_valid = 1'b0;
        cold_start = 1'b0;
        fresh = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        results = 0;
        for (int n = 0; n < count; n++) begin
            logic [247:0] want;
            bit           bad;

            @(negedge clk);

            // state and results seen in this cycle
            want = expected[n];
            bad = 1'b0;
            for (int k = 0; k < 4; k++) begin
                bad |= differs(n, $sformatf("i_cur[%0d]", k), i_cur[k], want[96 + 24 * k +: 24]);
                bad |= differs(n, $sformatf("di[%0d]", k), di[k], want[24 * k +: 24]);
            end
            if (cold !== want[195:192]) begin
                errors++;
                bad = 1'b1;
                $display("MISMATCH cycle %0d cold: got %b, expected %b", n, cold, want[195:192]);
            end
            if (res_valid !== want[246]) begin
                errors++;
                bad = 1'b1;
                $display("MISMATCH cycle %0d res_valid: got %b, expected %b", n, res_valid, want[246]);
            end else if (res_valid) begin
                results++;
                if (res_string !== want[245:244]) begin
                    errors++;
                    bad = 1'b1;
                    $display("MISMATCH cycle %0d res_string: got %0d, expected %0d", n, res_string, want[245:244]);
                end
                bad |= differs(n, "res_current", res_current, want[243:220]);
                bad |= differs(n, "res_conductance", res_conductance, want[219:196]);
            end
            failed += int'(bad);

            // inputs of this cycle
            {fresh, cold_start, step_vin, imax, dimax, gceil, string_enable, early_valid, early_issue, lane_valid,
             lane_tag, lane_vn_over, lane_start_zero, lane_vo[1], lane_ro[1], lane_vn[1], lane_rn[1], lane_id[1],
             lane_vo[0], lane_ro[0], lane_vn[0], lane_rn[0], lane_id[0]} = stimulus[n][361:0];
        end

        $display("string unit: %0d results", results);
        $display("string unit: %0d passed, %0d failed", count - failed, failed);
        if (errors != 0) begin
            $fatal(1, "string unit: %0d mismatches", errors);
        end
        $finish;
    end

endmodule
