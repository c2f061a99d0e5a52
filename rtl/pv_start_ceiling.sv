module pv_start_ceiling
    import pv_arith_pkg::*;
    import pv_lane_pkg::*;
(
    input  logic                clk,
    input  logic [CEIL_LAT-1:0] enable,
    input  logic [23:0]         ip,
    input  logic [23:0]         i_cur,
    input  logic                widen,
    input  logic [23:0]         c_mag,
    // the sign of b is not read, nor the fraction below the table's index
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0]         b,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [23:0]         t2,
    // read with Ip and I, from the string context
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0]         gsh,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [23:0]         ceiling,
    output logic                above_ip
);

    // exponents that place the leading one of a significand at bit 16
    localparam logic [7:0] CURRENT_ALIGN = 8'(127 + 16 - CEIL_I_FRAC);
    localparam logic [7:0] LEVEL_ALIGN = 8'(127 + 16 - CEIL_S_FRAC);
    localparam logic [7:0] VOLTAGE_ALIGN = 8'(127 + 16 - CEIL_V_FRAC);

    // first exponents out of range
    localparam logic [7:0] CURRENT_LIMIT = 8'(127 + CEIL_I_BITS - CEIL_I_FRAC);
    localparam logic [7:0] VOLTAGE_LIMIT = 8'(127 + CEIL_V_BITS - CEIL_V_FRAC);
    localparam logic [7:0] C_LIMIT = 8'(127 + CEIL_C_LIMIT);
    localparam logic [7:0] B_LOW = 8'(127 - CEIL_B_SHIFT);
    localparam logic [7:0] G_LOW = 8'(127 - CEIL_G_SHIFT);

    // the shunt's junction is (Ip - I + 1) * recip shifted right by Gsh's exponent less G_LOW
    localparam int SHUNT_WIDTH = CEIL_I_BITS + 1 + CEIL_RECIP_BITS;

    // the junction is level * recip shifted right by b's exponent less B_SCALE
    localparam logic [7:0] B_SCALE = 8'(127 - CEIL_S_FRAC - CEIL_RECIP_FRAC + CEIL_V_FRAC);
    localparam logic [17:0] LEVEL_OFFSET = 18'(CEIL_BIAS - (CEIL_I_FRAC << CEIL_S_FRAC));
    localparam logic [7:0] START_EXP = 8'(127 - CEIL_V_FRAC);

    // floor of the magnitude times 2^(127 + 16 - align), for exponents up to align
    function automatic logic [16:0] aligned(input logic [23:0] a, input logic [7:0] align);
        logic [7:0] shift;
        shift = align - a[22:15];
        if (f24_is_zero(a) || shift > 8'd16) begin
            return '0;
        end
        return {1'b1, a[14:0], 1'b0} >> shift[4:0];
    endfunction

    // available current Ip - I, 1 A more where widened
    // A zero marks no ceiling, where Ip is out of range or the current is not positive.
    logic [16:0] ip_fixed;
    logic [16:0] i_fixed;
    logic [18:0] difference;
    logic        ip_range;
    logic [16:0] ip_saturated;
    logic [16:0] s1_available;
    logic        s1_above_ip;

    assign ip_fixed = ip[23] ? '0 : aligned(ip, CURRENT_ALIGN);
    assign i_fixed = i_cur[23] ? '0 : (i_cur[22:15] >= CURRENT_LIMIT ? '1 : aligned(i_cur, CURRENT_ALIGN));
    assign ip_range = ip[23] || ip[22:15] < CURRENT_LIMIT;
    assign difference = {2'b0, ip_fixed} - {2'b0, i_fixed} + (19'(widen) << CEIL_I_FRAC);
    assign ip_saturated = ip_range ? ip_fixed : '1;

    always_ff @(posedge clk) begin
        if (enable[0]) begin
            s1_available <= (!ip_range || difference[18]) ? '0 : (difference[17] ? '1 : difference[16:0]);
            s1_above_ip <= ip_saturated <= i_fixed;
        end
    end

    // linear-mantissa log2, plus the bias and |c|
    logic [4:0]  lead;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] normalized;
    logic [16:0] c_fixed;
    logic [17:0] level;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0] s2_level;
    logic        s2_applies;
    logic        s2_above_ip;

    always_comb begin
        lead = '0;
        for (int k = 1; k < 17; k++) begin
            if (s1_available[k]) begin
                lead = 5'(k);
            end
        end
    end

    assign normalized = s1_available << (5'd16 - lead);
    assign c_fixed = aligned(c_mag, LEVEL_ALIGN);
    assign level = {5'd0, lead, normalized[15 -: CEIL_S_FRAC]} + {3'd0, c_fixed[14:0]} + LEVEL_OFFSET;

    always_ff @(posedge clk) begin
        if (enable[1]) begin
            s2_level <= level[17] ? '0 : level[15:0];
            s2_applies <= s1_available != '0 && c_mag[22:15] < C_LIMIT;
            s2_above_ip <= s1_above_ip;
        end
    end

    // the shunt alone, with Ip - I rounded up; a wide value stands for no bound
    // Gsh is read a stage ahead of Ip - I, so the table and the shift are registered beside it.
    logic [CEIL_RECIP_BITS-1:0] recip_g;
    logic [7:0]                 shunt_shift;
    logic [CEIL_RECIP_BITS-1:0] s1_recip_g;
    logic [5:0]                 s1_shunt_shift;
    logic                       s1_shunt_applies;
    logic [SHUNT_WIDTH-1:0]     shunt_product;
    logic [SHUNT_WIDTH-1:0]     shunt_junction;
    logic [16:0]                s2_shunt;

    pv_start_ceiling_table u_table_g (
        .index(gsh[14 -: CEIL_RECIP_INDEX]),
        .recip(recip_g)
    );

    assign shunt_shift = gsh[22:15] - G_LOW;

    always_ff @(posedge clk) begin
        if (enable[0]) begin
            s1_recip_g <= recip_g;
            s1_shunt_shift <= shunt_shift >= 8'(SHUNT_WIDTH) ? 6'(SHUNT_WIDTH) : shunt_shift[5:0];
            s1_shunt_applies <= !gsh[23] && !f24_is_zero(gsh) && gsh[22:15] >= G_LOW;
        end
    end

    assign shunt_product = SHUNT_WIDTH'({1'b0, s1_available} + 18'd1) * SHUNT_WIDTH'(s1_recip_g);
    assign shunt_junction = (s1_shunt_shift >= 6'(SHUNT_WIDTH) ? '0 : shunt_product >> s1_shunt_shift) + 1'b1;

    always_ff @(posedge clk) begin
        if (enable[1]) begin
            s2_shunt <= (!s1_shunt_applies || shunt_junction[SHUNT_WIDTH-1:16] != '0) ? 17'h10000
                                                                                        : {1'b0, shunt_junction[15:0]};
        end
    end

    // b's table and shift, registered beside the level
    logic [CEIL_RECIP_BITS-1:0] recip;
    logic [7:0]                 shift;
    logic [CEIL_RECIP_BITS-1:0] s2_recip;
    logic [5:0]                 s2_shift;
    logic                       s2_b_range;

    pv_start_ceiling_table u_table (
        .index(b[14 -: CEIL_RECIP_INDEX]),
        .recip(recip)
    );

    assign shift = b[22:15] - B_SCALE;

    always_ff @(posedge clk) begin
        if (enable[1]) begin
            s2_recip <= recip;
            s2_shift <= shift > 8'd28 ? 6'd29 : shift[5:0];
            s2_b_range <= b[22:15] >= B_LOW;
        end
    end

    // times recip(b), in units of 2^-10 V
    logic [28:0]                product;
    logic [28:0]                junction;
    logic [16:0]                s3_junction;
    logic                       s3_applies;
    logic [16:0]                s3_shunt;
    logic                       s3_above_ip;

    assign product = 29'(s2_level) * 29'(s2_recip);
    assign junction = s2_shift > 6'd28 ? '0 : product >> s2_shift[4:0];

    always_ff @(posedge clk) begin
        if (enable[2]) begin
            s3_junction <= junction[28:16] != '0 ? 17'h10000 : {1'b0, junction[15:0]};
            s3_applies <= s2_applies && s2_b_range;
            s3_shunt <= s2_shunt;
            s3_above_ip <= s2_above_ip;
        end
    end

    // the lower junction, less t2, at least zero, as f24
    // Both differences are formed beside the compare, so the stage holds one subtractor and a mux.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] t2_aligned;
    logic [15:0] start_normalized;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0] t2_fixed;
    logic        take_shunt;
    logic [16:0] diode_difference;
    logic [16:0] shunt_difference;
    logic [16:0] start_difference;
    logic [15:0] start;
    logic [3:0]  start_lead;
    logic [22:0] s4_ceiling;
    logic        s4_above_ip;

    assign t2_aligned = aligned(t2, VOLTAGE_ALIGN);
    assign t2_fixed = t2[23] ? '0 : (t2[22:15] >= VOLTAGE_LIMIT ? '1 : t2_aligned[15:0]);
    assign take_shunt = s3_shunt < s3_junction;
    assign diode_difference = {1'b0, s3_junction[15:0]} - {1'b0, t2_fixed};
    assign shunt_difference = {1'b0, s3_shunt[15:0]} - {1'b0, t2_fixed};
    assign start_difference = take_shunt ? shunt_difference : diode_difference;
    assign start = start_difference[16] ? '0 : start_difference[15:0];

    always_comb begin
        start_lead = '0;
        for (int k = 1; k < 16; k++) begin
            if (start[k]) begin
                start_lead = 4'(k);
            end
        end
    end

    assign start_normalized = start << (4'd15 - start_lead);

    // no ceiling is written as F24_MAX, which the min with the start leaves alone
    always_ff @(posedge clk) begin
        if (enable[3]) begin
            s4_above_ip <= s3_above_ip;
            if (!s3_applies || (s3_junction[16] && s3_shunt[16])) begin
                s4_ceiling <= F24_MAX[22:0];
            end else if (start == '0) begin
                s4_ceiling <= '0;
            end else begin
                s4_ceiling <= {START_EXP + 8'(start_lead), start_normalized[14:0]};
            end
        end
    end

    assign ceiling = {1'b0, s4_ceiling};
    assign above_ip = s4_above_ip;

endmodule
