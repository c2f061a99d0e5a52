module pv_fadd (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [23:0] a,
    input  logic [23:0] b,
    output logic        out_valid,
    output logic [23:0] y
);

    // operand order
    logic        a_zero;
    logic        b_zero;
    logic [22:0] a_key;
    logic [22:0] b_key;
    logic        swap;
    logic [23:0] larger;
    logic [23:0] smaller;
    logic [15:0] larger_sig;
    logic [15:0] smaller_sig;
    logic [7:0]  exp_diff;
    logic [4:0]  align_shift;

    assign a_zero = pv_arith_pkg::f24_is_zero(a);
    assign b_zero = pv_arith_pkg::f24_is_zero(b);
    assign a_key = a_zero ? 23'd0 : a[22:0];
    assign b_key = b_zero ? 23'd0 : b[22:0];
    assign swap = b_key > a_key;
    assign larger = swap ? b : a;
    assign smaller = swap ? a : b;
    assign larger_sig = pv_arith_pkg::f24_is_zero(larger) ? 16'd0 : {1'b1, larger[14:0]};
    assign smaller_sig = pv_arith_pkg::f24_is_zero(smaller) ? 16'd0 : {1'b1, smaller[14:0]};
    assign exp_diff = larger[22:15] - smaller[22:15];
    assign align_shift = (exp_diff > 8'd19) ? 5'd19 : exp_diff[4:0];

    // alignment with guard, round and sticky
    logic [38:0] align_wide;
    logic [18:0] smaller_aligned;

    assign align_wide = {smaller_sig, 23'd0} >> align_shift;
    assign smaller_aligned = {align_wide[38:21], align_wide[20] | (|align_wide[19:0])};

    logic        s1_valid;
    logic [18:0] s1_larger;
    logic [18:0] s1_smaller;
    logic [7:0]  s1_exp;
    logic        s1_sign;
    logic        s1_subtract;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            s1_larger <= {larger_sig, 3'b000};
            s1_smaller <= smaller_aligned;
            s1_exp <= larger[22:15];
            s1_sign <= larger[23];
            s1_subtract <= a[23] ^ b[23];
        end
    end

    // add and count leading zeros
    logic [19:0] sum;
    logic [4:0]  lead;

    assign sum = s1_subtract ? {1'b0, s1_larger} - {1'b0, s1_smaller} : {1'b0, s1_larger} + {1'b0, s1_smaller};

    always_comb begin
        lead = 5'd20;
        for (int i = 0; i < 20; i++) begin
            if (sum[i]) begin
                lead = 5'(19 - i);
            end
        end
    end

    logic        s2_valid;
    logic [19:0] s2_sum;
    logic [4:0]  s2_lead;
    logic [7:0]  s2_exp;
    logic        s2_sign;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (s1_valid) begin
            s2_sum <= sum;
            s2_lead <= lead;
            s2_exp <= s1_exp;
            s2_sign <= s1_sign;
        end
    end

    // normalize and round
    // bit 19 is the hidden one
    /* verilator lint_off UNUSEDSIGNAL */
    logic [19:0] norm;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        round_up;
    logic        carry;
    logic [14:0] fraction;
    logic [9:0]  exp_result;
    logic [23:0] result;

    assign norm = s2_sum << s2_lead;
    assign round_up = norm[3] && (norm[4] || (|norm[2:0]));
    assign carry = round_up && (&norm[18:4]);
    assign fraction = norm[18:4] + {14'd0, round_up};
    assign exp_result = {2'b00, s2_exp} + 10'd1 - {5'd0, s2_lead} + {9'd0, carry};

    always_comb begin
        if (s2_lead == 5'd20 || $signed(exp_result) < 10'sd1) begin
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
