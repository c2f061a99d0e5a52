package pv_feeder_pkg;

    import pv_arith_pkg::*;

    // stages from the conversion register
    localparam int STAGE_DIFF = 0;
    localparam int STAGE_WEIGHT = STAGE_DIFF + FADD_LAT;
    localparam int STAGE_SUM = STAGE_WEIGHT + FMUL_LAT;
    localparam int STAGE_LOW = STAGE_SUM + FADD_LAT;
    localparam int STAGE_HIGH = STAGE_LOW + 1;
    localparam int STAGE_TEMP = STAGE_HIGH + 1;
    localparam int STAGE_SCALE = STAGE_TEMP + FADD_LAT;
    localparam int STAGE_POLY = (STAGE_SCALE + FMUL_LAT > STAGE_TEMP + RECIP_LAT)
        ? STAGE_SCALE + FMUL_LAT : STAGE_TEMP + RECIP_LAT;
    localparam int STAGE_GAIN = STAGE_POLY + FADD_LAT;
    localparam int STAGE_PACK = STAGE_GAIN + FMUL_LAT;
    localparam int STAGE_WORD = STAGE_PACK + 1;

    // refresh_start to port
    localparam int FEED_FRONT = 6;
    localparam int FEED_LATENCY = FEED_FRONT + STAGE_WORD + 2;

    // first word of a gap refresh
    localparam int GAP_CYCLE = 500;
    localparam int MODULES = 80;

    // type parameters
    localparam int TYPE_P0 = 0;
    localparam int TYPE_P1 = 1;
    localparam int TYPE_KB = 2;
    localparam int TYPE_C0 = 3;
    localparam int TYPE_C1 = 4;

    // temperature settings
    localparam int TEMP_DEF = 0;
    localparam int TEMP_MIN = 1;
    localparam int TEMP_MAX = 2;
    localparam int TEMP_REF = 3;

endpackage
