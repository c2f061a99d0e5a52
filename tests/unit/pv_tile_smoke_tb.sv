`timescale 1ps/1ps

module pv_tile_smoke_tb;

    localparam int PERIOD = 834;
    localparam int RESET_CYCLES = 32;
    localparam int STEP_CYCLES = 600;

    // Writes for the next step reach the tile port from this cycle of a step on (the engine's gap
    // starts at cycle 500, four cycles before the tile port sees the step).
    localparam int GAP_CYCLES = 496;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;
    logic        step_valid = 1'b0;
    logic        step_active = 1'b0;
    logic [23:0] step_vin = '0;
    logic        res_valid;
    logic [1:0]  res_string;
    logic [23:0] res_current;
    logic [23:0] res_conductance;
    logic        op_valid = 1'b0;
    logic [6:0]  op_addr = '0;
    logic [63:0] op_data = '0;
    logic        cfg_valid = 1'b0;
    logic [4:0]  cfg_addr = '0;
    logic [23:0] cfg_data = '0;

    pv_tile dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .step_valid(step_valid),
        .step_active(step_active),
        .step_vin(step_vin),
        .res_valid(res_valid),
        .res_string(res_string),
        .res_current(res_current),
        .res_conductance(res_conductance),
        .op_valid(op_valid),
        .op_addr(op_addr),
        .op_data(op_data),
        .cfg_valid(cfg_valid),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_data)
    );

    always #(PERIOD / 2) clk = ~clk;

    // edge count, sampled at the falling edge
    int unsigned edges = 0;
    int unsigned step_edge = 0;
    int          errors = 0;

    always @(posedge clk) begin
        edges = edges + 1;
    end

    // results as they leave the port registers
    typedef struct {
        logic [1:0]  string_index;
        logic [23:0] current;
        logic [23:0] conductance;
        int unsigned latency;
    } result_t;

    result_t results [$];

    always @(negedge clk) begin
        if (rst_n && $isunknown({res_valid, scan_out})) begin
            $display("ERROR unknown control output after reset");
            errors++;
        end
        if (rst_n && res_valid) begin
            results.push_back('{res_string, res_current, res_conductance, edges - step_edge});
        end
    end

    // string values must hold while a string issues, and arrive before its next iteration
    logic [23:0] seen_current [4];
    logic [23:0] seen_change [4];
    logic        seen_cold [4];
    logic [23:0] issue_current [4];
    logic [23:0] issue_change [4];
    logic        issue_cold [4];
    int unsigned last_change [4];
    int          min_spare = 1 << 30;

    always @(negedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (dut.string_current[k] !== seen_current[k] || dut.string_change[k] !== seen_change[k]
                    || dut.string_cold[k] !== seen_cold[k]) begin
                seen_current[k] = dut.string_current[k];
                seen_change[k] = dut.string_change[k];
                seen_cold[k] = dut.string_cold[k];
                last_change[k] = edges;
            end
        end

        if (rst_n && dut.operand_valid) begin
            automatic int k = int'(dut.operand_tag.string_index);
            if (dut.operand_tag.issue == 5'd0) begin
                issue_current[k] = dut.string_current[k];
                issue_change[k] = dut.string_change[k];
                issue_cold[k] = dut.string_cold[k];
                if (dut.operand_tag.iteration != 2'd0 && int'(edges - last_change[k]) < min_spare) begin
                    min_spare = int'(edges - last_change[k]);
                end
            end else if (dut.string_current[k] !== issue_current[k] || dut.string_change[k] !== issue_change[k]
                    || dut.string_cold[k] !== issue_cold[k]) begin
                $display("ERROR string %0d changed during its issue %0d", k, dut.operand_tag.issue);
                errors++;
            end
        end
    end

    // case file
    string       case_path;
    int          fd;
    int          count;
    string       kind;
    logic [63:0] value_a;
    logic [63:0] value_b;
    logic [63:0] value_c;
    int          expected_results;
    logic        stepped = 1'b0;
    result_t     got;

    task automatic check_fields(input int found, input int wanted);
        if (found != wanted) begin
            $fatal(1, "line '%s' in %s has %0d of %0d fields", kind, case_path, found, wanted);
        end
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_path)) begin
            $fatal(1, "no +case=FILE given");
        end
        fd = $fopen(case_path, "r");
        if (fd == 0) begin
            $fatal(1, "cannot open %s", case_path);
        end

        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        expected_results = 0;
        while (1) begin
            count = $fscanf(fd, "%s", kind);
            if (count != 1) begin
                break;
            end

            if (kind == "cfg") begin
                count = $fscanf(fd, "%h %h", value_a, value_b);
                check_fields(count, 2);
                cfg_valid = 1'b1;
                cfg_addr = value_a[4:0];
                cfg_data = value_b[23:0];
                @(negedge clk);
                cfg_valid = 1'b0;
            end else if (kind == "op") begin
                count = $fscanf(fd, "%h %h", value_a, value_b);
                check_fields(count, 2);
                op_valid = 1'b1;
                op_addr = value_a[6:0];
                op_data = value_b;
                @(negedge clk);
                op_valid = 1'b0;
            end else if (kind == "idle") begin
                count = $fscanf(fd, "%d", value_a);
                check_fields(count, 1);
                repeat (int'(value_a)) @(negedge clk);
            end else if (kind == "step") begin
                count = $fscanf(fd, "%h %h", value_a, value_b);
                check_fields(count, 2);
                while (stepped && edges + 1 - step_edge < STEP_CYCLES) begin
                    @(negedge clk);
                end
                if (results.size() != 0) begin
                    $display("ERROR %0d results before step", results.size());
                    errors++;
                    results.delete();
                end
                step_valid = 1'b1;
                step_active = value_a[0];
                step_vin = value_b[23:0];
                step_edge = edges + 1;
                stepped = 1'b1;
                @(negedge clk);
                step_valid = 1'b0;
                step_active = 1'b0;
                step_vin = '0;
                repeat (GAP_CYCLES - 1) @(negedge clk);
            end else if (kind == "expect") begin
                count = $fscanf(fd, "%h %h %h", value_a, value_b, value_c);
                check_fields(count, 3);
                expected_results++;
                while (results.size() == 0 && edges - step_edge < STEP_CYCLES) begin
                    @(negedge clk);
                end
                if (results.size() == 0) begin
                    $display("ERROR missing result for string %0d", value_a);
                    errors++;
                end else begin
                    got = results.pop_front();
                    $display("result string %0d current %06h conductance %06h latency %0d",
                             got.string_index, got.current, got.conductance, got.latency);
                    if (got.string_index !== value_a[1:0] || got.current !== value_b[23:0]
                            || got.conductance !== value_c[23:0]) begin
                        $display("ERROR expected string %0d current %06h conductance %06h",
                                 value_a, value_b[23:0], value_c[23:0]);
                        errors++;
                    end
                end
            end else if (kind == "closed") begin
                if (dut.root_enable !== 1'b0) begin
                    $display("ERROR root clock gate open");
                    errors++;
                end
            end else if (kind == "none") begin
                while (edges - step_edge < STEP_CYCLES) begin
                    @(negedge clk);
                end
                if (results.size() != 0) begin
                    $display("ERROR %0d results from a step that should return none", results.size());
                    errors++;
                    results.delete();
                end
            end else begin
                $fatal(1, "unknown line '%s' in %s", kind, case_path);
            end
        end
        $fclose(fd);

        if (results.size() != 0) begin
            $display("ERROR %0d results left over", results.size());
            errors++;
        end
        if (expected_results == 0) begin
            $display("ERROR the case checked no result");
            errors++;
        end

        $display("spare cycles before a string's next iteration: %0d", min_spare);
        if (errors != 0) begin
            $fatal(1, "FAIL %0d errors", errors);
        end
        $display("PASS %0d results", expected_results);
        $finish;
    end

endmodule
