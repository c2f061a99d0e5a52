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
    localparam int STAGE_VC = STAGE_V + 1;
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
