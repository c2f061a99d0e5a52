// each unit uses only some of these constants and fields
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
package pv_arith_pkg;

    // unit latencies, in_valid to out_valid
    localparam int FADD_LAT = 3;
    localparam int FMUL_LAT = 3;
    localparam int EXP2_LAT = 6;
    localparam int RECIP_LAT = 6;

    // f24 constants
    localparam logic [23:0] F24_ZERO = 24'h000000;
    localparam logic [23:0] F24_ONE = 24'h3F8000;
    localparam logic [23:0] F24_MAX = 24'h7FFFFF;
    localparam logic [23:0] F24_LN2 = 24'h3F3172;

    function automatic logic f24_is_zero(input logic [23:0] a);
        f24_is_zero = a[22:15] == 8'd0;
    endfunction

    function automatic logic f24_is_neg(input logic [23:0] a);
        f24_is_neg = a[23] && !f24_is_zero(a);
    endfunction

    // a zero operand gives +0 so that the result stays canonical
    function automatic logic [23:0] f24_neg(input logic [23:0] a);
        f24_neg = f24_is_zero(a) ? F24_ZERO : {~a[23], a[22:0]};
    endfunction

    // signed magnitude compare, every zero counts as +0
    function automatic logic f24_gt(input logic [23:0] a, input logic [23:0] b);
        logic        a_neg;
        logic        b_neg;
        logic [22:0] a_magnitude;
        logic [22:0] b_magnitude;
        a_neg = f24_is_neg(a);
        b_neg = f24_is_neg(b);
        a_magnitude = f24_is_zero(a) ? 23'd0 : a[22:0];
        b_magnitude = f24_is_zero(b) ? 23'd0 : b[22:0];
        if (a_neg != b_neg) begin
            f24_gt = b_neg;
        end else if (a_neg) begin
            f24_gt = a_magnitude < b_magnitude;
        end else begin
            f24_gt = a_magnitude > b_magnitude;
        end
    endfunction

    function automatic logic [23:0] f24_max0(input logic [23:0] a);
        f24_max0 = (a[23] || f24_is_zero(a)) ? F24_ZERO : a;
    endfunction

    function automatic logic [23:0] f24_min(input logic [23:0] a, input logic [23:0] b);
        f24_min = f24_gt(a, b) ? b : a;
    endfunction

    function automatic logic [23:0] f24_max(input logic [23:0] a, input logic [23:0] b);
        f24_max = f24_gt(b, a) ? b : a;
    endfunction

    function automatic logic [23:0] f24_clamp(input logic [23:0] a, input logic [23:0] lo, input logic [23:0] hi);
        f24_clamp = f24_min(f24_max(a, lo), hi);
    endfunction

endpackage
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
