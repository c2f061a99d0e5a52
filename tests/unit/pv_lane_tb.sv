module pv_lane_tb;

    import pv_lane_pkg::*;

    localparam int MAX_VECTORS = 1 << 16;

    logic        clk = 1'b0;
    logic        rst_n;
    logic        in_valid;
    lane_tag_t   in_tag;
    logic        fresh;
    logic [23:0] v0;
    logic [23:0] r0;
    logic [23:0] i_cur;
    logic [23:0] di;
    logic [23:0] rs;
    logic [23:0] gsh;
    logic [23:0] vmax;
    logic [23:0] scale;
    logic [23:0] iph;
    logic [20:0] b_op;
    logic [20:0] c_op;
    logic        early_valid;
    lane_tag_t   early_tag;
    logic        out_valid;
    lane_tag_t   out_tag;
    logic [23:0] vo;
    logic [23:0] ro;
    logic [23:0] vn;
    logic [23:0] rn;
    logic [23:0] id;
    logic        out_start_zero;
    logic        out_vn_over;

    pv_lane dut (.*);

    always #1 clk = ~clk;

    // {gap, fresh, tag, v0, r0, i_cur, di, rs, gsh, vmax, scale, iph, b_op, c_op}, fresh in a 4-bit field and
    // the op words in 24-bit fields
    logic [299:0] stimulus [MAX_VECTORS];
    // {vn_over, start_zero, tag, vo, ro, vn, rn, id}
    logic [139:0] expected [MAX_VECTORS];
    int           due [$];

    int errors = 0;
    int failed = 0;
    bit vector_bad;

    function automatic string f24_text(input logic [23:0] value);
        real magnitude;
        magnitude = (value[22:15] == 8'd0) ? 0.0 : (1.0 + value[14:0] / 32768.0) * $pow(2.0, real'(value[22:15]) - 127.0);
        return $sformatf("%06h (%s%g)", value, value[23] ? "-" : "", magnitude);
    endfunction

    task automatic compare(input int index, input string name, input logic [23:0] got, input logic [23:0] want);
        if (got !== want) begin
            errors++;
            vector_bad = 1'b1;
            if (errors <= 10) begin
                $display("MISMATCH vector %0d %s: got %s, expected %s", index, name, f24_text(got), f24_text(want));
            end
        end
    endtask

    initial begin
        string stimulus_path;
        string expected_path;
        int    count;
        int    issued;
        int    checked;
        int    cycle;
        int    gap;

        if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("expected=%s", expected_path)
                || !$value$plusargs("count=%d", count)) begin
            $fatal(1, "usage: +stimulus=FILE +expected=FILE +count=N");
        end
        if (count < 1 || count > MAX_VECTORS) begin
            $fatal(1, "vector count %0d out of range", count);
        end
        $readmemh(stimulus_path, stimulus, 0, count - 1);
        $readmemh(expected_path, expected, 0, count - 1);

        rst_n = 1'b0;
        in_valid = 1'b0;
        in_tag = '0;
        fresh = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        issued = 0;
        checked = 0;
        cycle = 0;
        gap = int'(stimulus[0][299:284]);
        while (checked < count && cycle < 4 * count + 100 * LANE_LAT) begin
            @(negedge clk);
            cycle++;

            // outputs of this cycle
            if (out_valid) begin
                if (due.size() == 0 || due[0] != cycle) begin
                    errors++;
                    failed++;
                    $display("ERROR cycle %0d: out_valid without an issue %0d cycles before", cycle, LANE_LAT);
                end else begin
                    logic [139:0] want;
                    want = expected[checked];
                    vector_bad = 1'b0;
                    if (out_tag !== lane_tag_t'(want[128:120])) begin
                        errors++;
                        vector_bad = 1'b1;
                        $display("MISMATCH vector %0d tag: got %03h, expected %03h", checked, out_tag, want[128:120]);
                    end
                    compare(checked, "vo", vo, want[119:96]);
                    compare(checked, "ro", ro, want[95:72]);
                    compare(checked, "vn", vn, want[71:48]);
                    compare(checked, "rn", rn, want[47:24]);
                    compare(checked, "id", id, want[23:0]);
                    if (out_start_zero !== want[136]) begin
                        errors++;
                        vector_bad = 1'b1;
                        if (errors <= 10) begin
                            $display("MISMATCH vector %0d start_zero: got %b, expected %b", checked, out_start_zero,
                                     want[136]);
                        end
                    end
                    if (out_vn_over !== want[137]) begin
                        errors++;
                        vector_bad = 1'b1;
                        if (errors <= 10) begin
                            $display("MISMATCH vector %0d vn_over: got %b, expected %b", checked, out_vn_over,
                                     want[137]);
                        end
                    end
                    failed += int'(vector_bad);
                    void'(due.pop_front());
                    checked++;
                end
            end else if (due.size() != 0 && due[0] == cycle) begin
                errors++;
                failed++;
                $display("ERROR cycle %0d: no output for vector %0d", cycle, checked);
                void'(due.pop_front());
                checked++;
            end

            // early valid and tag lead the outputs by one cycle
            if (early_valid !== (due.size() != 0 && due[0] == cycle + 1)) begin
                errors++;
                failed++;
                $display("ERROR cycle %0d: early_valid %b out of step", cycle, early_valid);
            end else if (early_valid && early_tag !== lane_tag_t'(expected[checked][128:120])) begin
                errors++;
                failed++;
                $display("ERROR cycle %0d: early_tag %03h, expected %03h", cycle, early_tag, expected[checked][128:120]);
            end

            // next input
            in_valid = 1'b0;
            if (issued < count) begin
                // fresh changes only with the lane empty, since the tile loads it at a step's start and the lane
                // reads it a few stages after the input
                if (gap > 0) begin
                    gap--;
                end else if (stimulus[issued][280] === fresh || due.size() == 0) begin
                    fresh = stimulus[issued][280];
                    {in_tag, v0, r0, i_cur, di, rs, gsh, vmax, scale, iph} = stimulus[issued][272:48];
                    b_op = stimulus[issued][44:24];
                    c_op = stimulus[issued][20:0];
                    in_valid = 1'b1;
                    due.push_back(cycle + LANE_LAT);
                    issued++;
                    if (issued < count) begin
                        gap = int'(stimulus[issued][299:284]);
                    end
                end
            end
            if (!in_valid) begin
                v0 = 24'($urandom());
                r0 = 24'($urandom());
                i_cur = 24'($urandom());
                di = 24'($urandom());
                rs = 24'($urandom());
                gsh = 24'($urandom());
                vmax = 24'($urandom());
                scale = 24'($urandom());
                iph = 24'($urandom());
                b_op = 21'($urandom());
                c_op = 21'($urandom());
            end
        end

        $display("lane: LANE_LAT %0d", LANE_LAT);
        failed += count - checked;
        $display("lane: %0d passed, %0d failed", count - failed, failed);
        if (errors != 0 || checked != count) begin
            $fatal(1, "lane: %0d of %0d vectors checked, %0d errors", checked, count, errors);
        end
        $finish;
    end

endmodule
