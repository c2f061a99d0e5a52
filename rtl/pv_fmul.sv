module pv_fmul (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [23:0] a,
    input  logic [23:0] b,
    output logic        out_valid,
    output logic [23:0] y
);

    // partial products, two halves of b
    logic [15:0] a_sig;
    logic [15:0] b_sig;
    logic [23:0] product_low;
    logic [23:0] product_high;
    logic [9:0]  exp_sum;

    assign a_sig = {1'b1, a[14:0]};
    assign b_sig = {1'b1, b[14:0]};
    assign product_low = a_sig * b_sig[7:0];
    assign product_high = a_sig * b_sig[15:8];
    assign exp_sum = {2'b00, a[22:15]} + {2'b00, b[22:15]} - 10'd127;

    logic        s1_valid;
    logic [23:0] s1_low;
    logic [23:0] s1_high;
    logic [9:0]  s1_exp;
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
            s1_low <= product_low;
            s1_high <= product_high;
            s1_exp <= exp_sum;
            s1_sign <= a[23] ^ b[23];
            s1_zero <= pv_arith_pkg::f24_is_zero(a) || pv_arith_pkg::f24_is_zero(b);
        end
    end

    // final add and one-bit normalize
    logic [31:0] product;
    logic [14:0] fraction_norm;
    logic        round_bit;
    logic        sticky;
    logic [9:0]  exp_norm;

    assign product = {8'd0, s1_low} + {s1_high, 8'd0};

    always_comb begin
        if (product[31]) begin
            fraction_norm = product[30:16];
            round_bit = product[15];
            sticky = |product[14:0];
            exp_norm = s1_exp + 10'd1;
        end else begin
            fraction_norm = product[29:15];
            round_bit = product[14];
            sticky = |product[13:0];
            exp_norm = s1_exp;
        end
    end

    logic        s2_valid;
    logic [14:0] s2_fraction;
    logic        s2_round;
    logic        s2_sticky;
    logic [9:0]  s2_exp;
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
            s2_fraction <= fraction_norm;
            s2_round <= round_bit;
            s2_sticky <= sticky;
            s2_exp <= exp_norm;
            s2_sign <= s1_sign;
            s2_zero <= s1_zero;
        end
    end

    // round, flush and saturate
    logic        round_up;
    logic        carry;
    logic [14:0] fraction;
    logic [9:0]  exp_result;
    logic [23:0] result;

    assign round_up = s2_round && (s2_sticky || s2_fraction[0]);
    assign carry = round_up && (&s2_fraction);
    assign fraction = s2_fraction + {14'd0, round_up};
    assign exp_result = s2_exp + {9'd0, carry};

    always_comb begin
        if (s2_zero || $signed(exp_result) < 10'sd1) begin
            result = pv_arith_pkg::F24_ZERO;
        end else if ($signed(exp_result) > 10'sd255) begin
            result = {s2_sign, pv_arith_pkg::F24_MAX[22:0]};
        end else begin
            result = {s2_sign, exp_result[7:0], fraction};
        end
    end

    logic s3_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (s2_valid) begin
            y <= result;
        end
    end

    assign out_valid = s3_valid;

endmodule
