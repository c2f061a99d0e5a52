module pv_arith_pkg_tb;

    import pv_arith_pkg::*;

    localparam int MAX_VECTORS = 1 << 20;

    // {a, b, c, neg(a), max0(a), min(a, b), max(a, b), clamp(a, b, c), 5'b0, is_zero(a), is_neg(a), gt(a, b)}
    logic [199:0] vectors [MAX_VECTORS];

    initial begin
        string        path;
        int           count;
        int           errors;
        logic [23:0]  a;
        logic [23:0]  b;
        logic [23:0]  c;
        logic [127:0] got;

        if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("count=%d", count)) begin
            $fatal(1, "usage: +vectors=FILE +count=N");
        end
        if (count > MAX_VECTORS) begin
            $fatal(1, "too many vectors: %0d", count);
        end
        $readmemh(path, vectors, 0, count - 1);

        errors = 0;
        for (int i = 0; i < count; i++) begin
            a = vectors[i][199:176];
            b = vectors[i][175:152];
            c = vectors[i][151:128];
            got = {f24_neg(a), f24_max0(a), f24_min(a, b), f24_max(a, b), f24_clamp(a, b, c),
                   5'd0, f24_is_zero(a), f24_is_neg(a), f24_gt(a, b)};
            if (got !== vectors[i][127:0]) begin
                errors++;
                if (errors <= 10) begin
                    $display("MISMATCH %0d a=%06x b=%06x c=%06x got=%032x expected=%032x", i, a, b, c,
                             got, vectors[i][127:0]);
                end
            end
        end

        if (errors != 0) begin
            $fatal(1, "FAIL pv_arith_pkg %0d errors in %0d vectors", errors, count);
        end
        $display("PASS pv_arith_pkg %0d vectors", count);
        $finish;
    end

endmodule
