module pv_narrow_to_f24 #(
    parameter bit SIGNED = 1'b1,
    parameter int EXP_BITS = 6,
    parameter int FRAC_BITS = 10
) (
    input  logic [int'(SIGNED) + EXP_BITS + FRAC_BITS - 1:0] a,
    output logic [23:0]                               y
);

    localparam int BIAS = (1 << (EXP_BITS - 1)) - 1;

    logic       sign;
    logic [7:0] exp_result;

    if (SIGNED) begin : g_signed
        assign sign = a[EXP_BITS + FRAC_BITS];
    end else begin : g_unsigned
        assign sign = 1'b0;
    end

    assign exp_result = 8'(a[EXP_BITS + FRAC_BITS - 1:FRAC_BITS]) + 8'(127 - BIAS);
    assign y = (a[EXP_BITS + FRAC_BITS - 1:FRAC_BITS] == '0) ? 24'd0
             : {sign, exp_result, a[FRAC_BITS-1:0], {(15 - FRAC_BITS){1'b0}}};

endmodule
