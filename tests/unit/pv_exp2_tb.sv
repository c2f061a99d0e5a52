module pv_exp2_tb;

    import pv_arith_pkg::*;

    localparam int LAT = EXP2_LAT;
    localparam int MAX_VECTORS = 1 << 21;

    logic        clk = 1'b0;
    logic        rst_n;
    logic        in_valid;
    logic [23:0] a;
    logic        out_valid;
    logic [23:0] y;

    pv_exp2 dut (.*);

    always #1 clk = ~clk;

    logic [47:0] vectors [MAX_VECTORS];
    logic [23:0] expected [$];
    int          due [$];
    int          source [$];

    initial begin
        string path;
        int    count;
        int    issued;
        int    checked;
        int    errors;
        int    cycle;
        int    index;

        if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("count=%d", count)) begin
            $fatal(1, "usage: +vectors=FILE +count=N");
        end
        if (count > MAX_VECTORS) begin
            $fatal(1, "too many vectors: %0d", count);
        end
        $readmemh(path, vectors, 0, count - 1);

        rst_n = 1'b0;
        in_valid = 1'b0;
        a = '0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        issued = 0;
        checked = 0;
        errors = 0;
        cycle = 0;
        while (checked < count && cycle < 3 * count + 100) begin
            @(negedge clk);
            cycle++;

            // outputs of this cycle
            if (out_valid) begin
                if (expected.size() == 0 || due[0] != cycle) begin
                    errors++;
                    $display("LATENCY out_valid in cycle %0d", cycle);
                end
                if (expected.size() != 0) begin
                    index = source.pop_front();
                    void'(due.pop_front());
                    if (y !== expected[0]) begin
                        errors++;
                        if (errors <= 10) begin
                            $display("MISMATCH %0d a=%06x y=%06x expected=%06x", index,
                                     vectors[index][47:24], y, expected[0]);
                        end
                    end
                    void'(expected.pop_front());
                    checked++;
                end
            end else if (due.size() != 0 && due[0] == cycle) begin
                errors++;
                $display("LATENCY no out_valid in cycle %0d", cycle);
                void'(due.pop_front());
                void'(source.pop_front());
                void'(expected.pop_front());
                checked++;
            end

            // next input, with bubbles
            if (issued < count && $urandom_range(15) != 0) begin
                in_valid = 1'b1;
                a = vectors[issued][47:24];
                expected.push_back(vectors[issued][23:0]);
                due.push_back(cycle + LAT);
                source.push_back(issued);
                issued++;
            end else begin
                in_valid = 1'b0;
                a = 24'($urandom);
            end
        end

        if (checked != count) begin
            $fatal(1, "FAIL pv_exp2 checked %0d of %0d", checked, count);
        end
        if (errors != 0) begin
            $fatal(1, "FAIL pv_exp2 %0d errors in %0d vectors", errors, count);
        end
        $display("PASS pv_exp2 %0d vectors", count);
        $finish;
    end

endmodule
