package pv_lane_pkg;

    import pv_arith_pkg::*;

    // substring tag, carried through the lane unchanged
    typedef struct packed {
        logic [1:0] string_index;
        logic [1:0] iteration;
        logic [4:0] issue;
    } lane_tag_t;

    // lane stages, counted from the input registers
    localparam int STAGE_T1 = FMUL_LAT;
    localparam int STAGE_V = STAGE_T1 + FADD_LAT;
    localparam int STAGE_VM = STAGE_V + 1;
    localparam int STAGE_VC = STAGE_VM + 1;
    localparam int STAGE_VJ = STAGE_VC + FADD_LAT;
    localparam int STAGE_T3 = STAGE_VJ + FMUL_LAT;
    localparam int STAGE_X = STAGE_T3 + FADD_LAT;
    localparam int STAGE_E = STAGE_X + EXP2_LAT;
    localparam int STAGE_BL = STAGE_E - FMUL_LAT;
    localparam int STAGE_ID = STAGE_E + FADD_LAT;
    localparam int STAGE_T6 = STAGE_E + FMUL_LAT;
    localparam int STAGE_G = STAGE_T6 + FADD_LAT;
    localparam int STAGE_RG = STAGE_G + RECIP_LAT;
    localparam int STAGE_EI = STAGE_RG - FADD_LAT;
    localparam int STAGE_R = STAGE_RG + FADD_LAT;
    localparam int STAGE_T7 = STAGE_RG + FMUL_LAT;
    localparam int STAGE_VN = STAGE_T7 + FADD_LAT;
    localparam int LANE_LAT = STAGE_VN + 1;

    // start ceiling, from Ip and I at STAGE_T1 to the clamped start at STAGE_VM, with |c|, b and t2
    // taken into its second, third and fourth stages
    localparam int CEIL_LAT = 4;
    localparam int STAGE_CC = STAGE_T1 + 1;
    localparam int STAGE_CB = STAGE_T1 + 1;
    localparam int STAGE_CT = STAGE_T1 + 3;

    // fixed-point units: currents of 2^-12 A below 2^5 A, log2 terms of 2^-8, voltages of 2^-10 V below 2^6 V
    localparam int CEIL_I_FRAC = 12;
    localparam int CEIL_I_BITS = 17;
    localparam int CEIL_S_FRAC = 8;
    localparam int CEIL_V_FRAC = 10;
    localparam int CEIL_V_BITS = 16;

    // 1/8 in units of 2^-8, above the error of the linear mantissa and the truncations together
    localparam int CEIL_BIAS = 32;

    // |c| below 2^7 and b at least 2^-6
    localparam int CEIL_C_LIMIT = 7;
    localparam int CEIL_B_SHIFT = 6;
    localparam int CEIL_G_SHIFT = 14;

    // table of 1 / (1 + i/64) rounded up to units of 2^-12
    localparam int CEIL_RECIP_INDEX = 6;
    localparam int CEIL_RECIP_BITS = 13;
    localparam int CEIL_RECIP_FRAC = 12;

    // f24 exponent of an operating-point exponent, as pv_op_to_f24 forms it
    function automatic logic [7:0] op_exponent(input logic [5:0] e);
        return (e == 6'd0) ? 8'd0 : {2'b00, e} + 8'd96;
    endfunction

    // unsigned code in the order of f24_gt, so that a compare is one plain magnitude compare
    function automatic logic [23:0] f24_order(input logic [23:0] a);
        if (a[22:15] == 8'd0) begin
            return 24'h800000;
        end
        return a[23] ? {1'b0, ~a[22:0]} : {1'b1, a[22:0]};
    endfunction

    // the same for a value that leaves an arithmetic unit, whose only zero is +0
    function automatic logic [23:0] f24_order_unit(input logic [23:0] a);
        return a[23] ? {1'b0, ~a[22:0]} : {1'b1, a[22:0]};
    endfunction

endpackage
