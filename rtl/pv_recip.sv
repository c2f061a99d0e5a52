module pv_recip (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [23:0] a,
    output logic        out_valid,
    output logic [23:0] y
);

    // seed lookup
    logic [9:0] seed;

    pv_recip_table u_table (
        .index (a[14:7]),
        .seed  (seed)
    );

    logic        s1_valid;
    logic [15:0] s1_m;
    logic [10:0] s1_y0;
    logic [8:0]  s1_exp;
    logic        s1_sign;
    logic        s1_zero;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            s1_m <= {1'b1, a[14:0]};
            s1_y0 <= {1'b1, seed};
            s1_exp <= 9'd253 - {1'b0, a[22:15]};
            s1_sign <= a[23];
            s1_zero <= pv_arith_pkg::f24_is_zero(a);
        end
    end

    // m * y0 in two halves of y0, only the low 19 bits are kept
    /* verilator lint_off UNUSEDSIGNAL */
    logic [21:0] low_half;
    logic [20:0] high_half;
    /* verilator lint_on UNUSEDSIGNAL */

    assign low_half = s1_m * s1_y0[5:0];
    assign high_half = s1_m * s1_y0[10:6];

    logic        s2_valid;
    logic [18:0] s2_low;
    logic [12:0] s2_high;
    logic [10:0] s2_y0;
    logic [8:0]  s2_exp;
    logic        s2_sign;
    logic        s2_zero;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (s1_valid) begin
            s2_low <= low_half[18:0];
            s2_high <= high_half[12:0];
            s2_y0 <= s1_y0;
            s2_exp <= s1_exp;
            s2_sign <= s1_sign;
            s2_zero <= s1_zero;
        end
    end

    // h = 2 - m * y0 - 1, exact in 19 bits because |h| < 2^-8
    /* verilator lint_off UNUSEDSIGNAL */
    logic [18:0] h;
    /* verilator lint_on UNUSEDSIGNAL */

    assign h = 19'd0 - (s2_low + {s2_high, 6'd0});

    logic        s3_valid;
    logic [12:0] s3_h;
    logic [10:0] s3_y0;
    logic [8:0]  s3_exp;
    logic        s3_sign;
    logic        s3_zero;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (s2_valid) begin
            s3_h <= h[18:6];
            s3_y0 <= s2_y0;
            s3_exp <= s2_exp;
            s3_sign <= s2_sign;
            s3_zero <= s2_zero;
        end
    end

    // y0 * h
    logic signed [23:0] correction;

    assign correction = $signed({1'b0, s3_y0}) * $signed(s3_h);

    logic               s4_valid;
    // the low 10 bits fall to the truncation rule
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [23:0] s4_correction;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [10:0]        s4_y0;
    logic [8:0]         s4_exp;
    logic               s4_sign;
    logic               s4_zero;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s4_valid <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (s3_valid) begin
            s4_correction <= correction;
            s4_y0 <= s3_y0;
            s4_exp <= s3_exp;
            s4_sign <= s3_sign;
            s4_zero <= s3_zero;
        end
    end

    // y1 = y0 + y0 * h
    logic [21:0] y1;

    assign y1 = {1'b0, s4_y0, 10'd0} + {{8{s4_correction[23]}}, s4_correction[23:10]};

    logic        s5_valid;
    // bit 20 is the hidden one unless bit 21 is set
    /* verilator lint_off UNUSEDSIGNAL */
    logic [21:0] s5_y1;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [8:0]  s5_exp;
    logic        s5_sign;
    logic        s5_zero;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s5_valid <= 1'b0;
        end else begin
            s5_valid <= s4_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (s4_valid) begin
            s5_y1 <= y1;
            s5_exp <= s4_exp;
            s5_sign <= s4_sign;
            s5_zero <= s4_zero;
        end
    end

    // round to 15 fraction bits, flush and pack
    logic        round_up;
    logic        carry;
    logic [14:0] fraction;
    logic [9:0]  exp_result;
    logic [23:0] result;

    // y1 = 2.0 exactly arrives with bit 21 set and a zero fraction
    assign round_up = s5_y1[4] && (s5_y1[5] || (|s5_y1[3:0]));
    assign carry = s5_y1[21] || (round_up && (&s5_y1[19:5]));
    assign fraction = s5_y1[19:5] + {14'd0, round_up};
    assign exp_result = {s5_exp[8], s5_exp} + {9'd0, carry};

    always_comb begin
        if (s5_zero) begin
            result = pv_arith_pkg::F24_MAX;
        end else if ($signed(exp_result) < 10'sd1) begin
            result = pv_arith_pkg::F24_ZERO;
        end else begin
            result = {s5_sign, exp_result[7:0], fraction};
        end
    end

    logic s6_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s6_valid <= 1'b0;
        end else begin
            s6_valid <= s5_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (s5_valid) begin
            y <= result;
        end
    end

    assign out_valid = s6_valid;

endmodule
