module pv_f24_narrow #(
    parameter bit SIGNED = 1'b1,
    parameter int EXP_BITS = 6,
    parameter int FRAC_BITS = 10
) (
    input  logic [23:0]                                      a,
    output logic [int'(SIGNED) + EXP_BITS + FRAC_BITS - 1:0] y
);

    localparam int DROP = 15 - FRAC_BITS;
    localparam int BIAS = (1 << (EXP_BITS - 1)) - 1;
    localparam int TOP = (1 << EXP_BITS) - 1;
    localparam int MAG_BITS = EXP_BITS + FRAC_BITS;
    localparam logic [14:0] STICKY_MASK = 15'((1 << (DROP - 1)) - 1);

    // round the fraction to nearest even
    logic [FRAC_BITS-1:0] kept;
    logic                 round_bit;
    logic                 sticky;
    logic                 round_up;
    logic                 carry;
    logic [FRAC_BITS-1:0] fraction;

    assign kept = a[14:DROP];
    assign round_bit = a[DROP-1];
    assign sticky = |(a[14:0] & STICKY_MASK);
    assign round_up = round_bit && (sticky || kept[0]);
    assign carry = round_up && (&kept);
    assign fraction = kept + {{(FRAC_BITS - 1){1'b0}}, round_up};

    // rebias, flush and saturate
    logic signed [9:0]   exp_result;
    logic                discard;
    logic [MAG_BITS-1:0] magnitude;

    assign exp_result = $signed({2'b00, a[22:15]}) - 10'sd127 + 10'(BIAS) + {9'd0, carry};
    assign discard = (a[22:15] == 8'd0) || (!SIGNED && a[23]) || exp_result < 10'sd1;

    always_comb begin
        if (discard) begin
            magnitude = '0;
        end else if (exp_result > 10'(TOP)) begin
            magnitude = '1;
        end else begin
            magnitude = {exp_result[EXP_BITS-1:0], fraction};
        end
    end

    if (SIGNED) begin : g_signed
        assign y = {a[23] && !discard, magnitude};
    end else begin : g_unsigned
        assign y = magnitude;
    end

endmodule
