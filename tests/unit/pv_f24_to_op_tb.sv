module pv_f24_to_op_tb;

    localparam int MAX_VECTORS = 1 << 21;

    logic [23:0] a;
    logic [20:0] y;

    pv_f24_to_op dut (.*);

    logic [47:0] vectors [MAX_VECTORS];

    initial begin
        string path;
        int    count;
        int    errors;

        if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("count=%d", count)) begin
            $fatal(1, "usage: +vectors=FILE +count=N");
        end
        if (count > MAX_VECTORS) begin
            $fatal(1, "too many vectors: %0d", count);
        end
        $readmemh(path, vectors, 0, count - 1);

        errors = 0;
        for (int i = 0; i < count; i++) begin
            a = vectors[i][24 +: 24];
            #1;
            if (y !== vectors[i][0 +: 21]) begin
                errors++;
                if (errors <= 10) begin
                    $display("MISMATCH %0d a=%06x y=%06x expected=%06x", i, a, y, vectors[i][0 +: 21]);
                end
            end
        end

        if (errors != 0) begin
            $fatal(1, "FAIL pv_f24_to_op %0d errors in %0d vectors", errors, count);
        end
        $display("PASS pv_f24_to_op %0d vectors", count);
        $finish;
    end

endmodule
