module pv_exp2 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [23:0] a,
    output logic        out_valid,
    output logic [23:0] y
);

    // range classes
    logic a_zero;
    logic above;
    logic below;

    assign a_zero = pv_arith_pkg::f24_is_zero(a);
    assign above = !a[23] && a[22:15] >= 8'd134;
    assign below = a[23] && (a[22:15] > 8'd133 || (a[22:15] == 8'd133 && a[14:0] > 15'h7C00));

    // magnitude times 2^32, then split at 2^16
    logic [4:0]  position;
    logic [38:0] scaled;
    logic        tiny;

    assign position = a[19:15] - 5'd14;
    assign tiny = a[22:15] < 8'd110;
    assign scaled = {23'd0, 1'b1, a[14:0]} << position;

    logic        s1_valid;
    logic [22:0] s1_magnitude;
    logic        s1_sticky;
    logic        s1_sign;
    logic        s1_above;
    logic        s1_below;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            s1_magnitude <= (a_zero || tiny) ? 23'd0 : scaled[38:16];
            s1_sticky <= !a_zero && (tiny || (|scaled[15:0]));
            s1_sign <= a[23];
            s1_above <= above;
            s1_below <= below;
        end
    end

    // floor to fixed point, then table
    logic [23:0] fixed;
    logic [45:0] coef;

    assign fixed = s1_sign ? ~{1'b0, s1_magnitude} + {23'd0, !s1_sticky} : {1'b0, s1_magnitude};

    pv_exp2_table u_table (
        .index (fixed[15:10]),
        .coef  (coef)
    );

    logic        s2_valid;
    logic [19:0] s2_c0;
    logic [16:0] s2_c1;
    logic [8:0]  s2_c2;
    logic [9:0]  s2_d;
    logic [7:0]  s2_exp;
    logic        s2_above;
    logic        s2_below;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (s1_valid) begin
            s2_c0 <= coef[19:0];
            s2_c1 <= coef[36:20];
            s2_c2 <= coef[45:37];
            s2_d <= fixed[9:0];
            s2_exp <= fixed[23:16] + 8'd127;
            s2_above <= s1_above;
            s2_below <= s1_below;
        end
    end

    // quadratic term and linear product
    // low product bits fall to the truncation rule
    /* verilator lint_off UNUSEDSIGNAL */
    logic [18:0] c2_product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [26:0] c1_product;

    assign c2_product = s2_c2 * s2_d;
    assign c1_product = s2_c1 * s2_d;

    logic        s3_valid;
    logic [8:0]  s3_t;
    logic [26:0] s3_linear;
    logic [19:0] s3_c0;
    logic [9:0]  s3_d;
    logic [7:0]  s3_exp;
    logic        s3_above;
    logic        s3_below;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (s2_valid) begin
            s3_t <= c2_product[18:10];
            s3_linear <= c1_product;
            s3_c0 <= s2_c0;
            s3_d <= s2_d;
            s3_exp <= s2_exp;
            s3_above <= s2_above;
            s3_below <= s2_below;
        end
    end

    // second Horner product accumulated onto the linear term
    // the low 12 bits fall to the truncation rule
    /* verilator lint_off UNUSEDSIGNAL */
    logic [27:0] accumulated;
    /* verilator lint_on UNUSEDSIGNAL */

    assign accumulated = {1'b0, s3_linear} + s3_t * s3_d;

    logic        s4_valid;
    logic [15:0] s4_sum;
    logic [19:0] s4_c0;
    logic [7:0]  s4_exp;
    logic        s4_above;
    logic        s4_below;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s4_valid <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (s3_valid) begin
            s4_sum <= accumulated[27:12];
            s4_c0 <= s3_c0;
            s4_exp <= s3_exp;
            s4_above <= s3_above;
            s4_below <= s3_below;
        end
    end

    // constant term
    logic [19:0] poly;

    // the sum stays below 2.0, so bit 20 is always the hidden one
    assign poly = s4_c0 + {4'd0, s4_sum};

    logic        s5_valid;
    logic [19:0] s5_poly;
    logic [7:0]  s5_exp;
    logic        s5_above;
    logic        s5_below;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s5_valid <= 1'b0;
        end else begin
            s5_valid <= s4_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (s4_valid) begin
            s5_poly <= poly;
            s5_exp <= s4_exp;
            s5_above <= s4_above;
            s5_below <= s4_below;
        end
    end

    // round to 15 fraction bits and pack
    logic        round_up;
    logic        carry;
    logic [14:0] fraction;
    logic [7:0]  exp_result;
    logic [23:0] result;

    assign round_up = s5_poly[4] && (s5_poly[5] || (|s5_poly[3:0]));
    assign carry = round_up && (&s5_poly[19:5]);
    assign fraction = s5_poly[19:5] + {14'd0, round_up};
    assign exp_result = s5_exp + {7'd0, carry};

    always_comb begin
        if (s5_above) begin
            result = pv_arith_pkg::F24_MAX;
        end else if (s5_below) begin
            result = pv_arith_pkg::F24_ZERO;
        end else begin
            result = {1'b0, exp_result, fraction};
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
