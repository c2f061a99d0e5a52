module pv_lane
    import pv_arith_pkg::*;
    import pv_lane_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_valid,
    input  lane_tag_t   in_tag,
    input  logic        fresh,
    input  logic [23:0] v0,
    input  logic [23:0] r0,
    input  logic [23:0] i_cur,
    input  logic [23:0] di,
    input  logic [23:0] rs,
    input  logic [23:0] gsh,
    input  logic [23:0] vmax,
    input  logic [23:0] scale,
    input  logic [23:0] iph,
    input  logic [20:0] b_op,
    input  logic [20:0] c_op,

    output logic        early_valid,
    output lane_tag_t   early_tag,

    output logic        out_valid,
    output lane_tag_t   out_tag,
    output logic [23:0] vo,
    output logic [23:0] ro,
    output logic [23:0] vn,
    output logic [23:0] rn,
    output logic [23:0] id,
    output logic        out_start_zero,
    output logic        out_vn_over
);

    // stage valids and tags
    logic [LANE_LAT:1] valid_pipe;
    logic [LANE_LAT:0] valid;
    lane_tag_t         tag [1:LANE_LAT];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[LANE_LAT-1:1], in_valid};
        end
    end

    assign valid = {valid_pipe, in_valid};

    always_ff @(posedge clk) begin
        if (in_valid) begin
            tag[1] <= in_tag;
        end
        for (int s = 2; s <= LANE_LAT; s++) begin
            if (valid[s-1]) begin
                tag[s] <= tag[s-1];
            end
        end
    end

    logic [STAGE_VN-1:0] enable;
    logic [18:0]         unused_valid;

    assign enable = valid[STAGE_VN-1:0];

    // string context
    // Rs, Gsh, vmax and I are string values, so they are taken once at the string's first issue and
    // read back by string index where they are used, in place of delay lines 25 to 34 stages long.
    // A string must not issue again before its last substring has left the lane.
    logic [23:0] context_rs [4];
    logic [23:0] context_gsh [4];
    logic [23:0] context_vmax [4];
    logic [23:0] context_i [4];

    if (STAGE_T1 < 1 || STAGE_V < 2) begin : g_context_check
        $error("the string context is read before the first issue of the string has written it");
    end

    always_ff @(posedge clk) begin
        if (in_valid && in_tag.issue == 5'd0) begin
            context_rs[in_tag.string_index] <= rs;
            context_gsh[in_tag.string_index] <= gsh;
            context_vmax[in_tag.string_index] <= vmax;
            context_i[in_tag.string_index] <= i_cur;
        end
    end

    logic [23:0] vmax_v;
    logic [23:0] vmax_order;
    logic [23:0] gsh_vj;
    logic [23:0] gsh_t6;
    logic [23:0] i_ei;
    logic [23:0] rs_rg;

    always_ff @(posedge clk) begin
        if (valid[STAGE_V-1]) begin
            vmax_v <= context_vmax[tag[STAGE_V-1].string_index];
            vmax_order <= f24_order(context_vmax[tag[STAGE_V-1].string_index]);
        end
        if (valid[STAGE_VJ-1]) begin
            gsh_vj <= context_gsh[tag[STAGE_VJ-1].string_index];
        end
        if (valid[STAGE_T6-1]) begin
            gsh_t6 <= context_gsh[tag[STAGE_T6-1].string_index];
        end
        if (valid[STAGE_EI-1]) begin
            i_ei <= context_i[tag[STAGE_EI-1].string_index];
        end
        if (valid[STAGE_RG-1]) begin
            rs_rg <= context_rs[tag[STAGE_RG-1].string_index];
        end
    end

    // t1 = r0 * dI
    logic [23:0] t1;

    pv_fmul u_mul_t1 (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(valid[0]),
        .a(r0),
        .b(di),
        .out_valid(unused_valid[0]),
        .y(t1)
    );

    // t2 = I * Rs
    logic [23:0] t2;
    logic [23:0] t2_ceiling;
    logic [23:0] t2_vc;

    pv_fmul u_mul_t2 (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(valid[0]),
        .a(i_cur),
        .b(rs),
        .out_valid(unused_valid[1]),
        .y(t2)
    );

    pv_delay #(.WIDTH(24), .DEPTH(STAGE_CT - STAGE_T1)) u_delay_t2 (
        .clk(clk),
        .enable(enable[STAGE_CT-1:STAGE_T1]),
        .in_data(t2),
        .out_data(t2_ceiling)
    );

    pv_delay #(.WIDTH(24), .DEPTH(STAGE_VC - STAGE_CT)) u_delay_t2_vc (
        .clk(clk),
        .enable(enable[STAGE_VC-1:STAGE_CT]),
        .in_data(t2_ceiling),
        .out_data(t2_vc)
    );

    // Ip = Iph * scale
    logic [23:0] ip;
    logic [23:0] ip_t3;

    pv_fmul u_mul_ip (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(valid[0]),
        .a(iph),
        .b(scale),
        .out_valid(unused_valid[2]),
        .y(ip)
    );

    pv_delay #(.WIDTH(24), .DEPTH(STAGE_T3 - STAGE_T1)) u_delay_ip (
        .clk(clk),
        .enable(enable[STAGE_T3-1:STAGE_T1]),
        .in_data(ip),
        .out_data(ip_t3)
    );

    // operating-point terms, tapped where the ceiling takes them
    // b and |c| run down their delay lines in the 21-bit form and are widened to f24 where they are
    // used, which is exact.
    logic [20:0] b_op_ceiling;
    logic [20:0] b_op_vj;
    logic [20:0] b_op_bl;
    logic [20:0] c_op_ceiling;
    logic [20:0] c_op_late;
    logic [23:0] c_late;
    logic [23:0] b_ceiling;
    logic [23:0] b_vj;
    logic [23:0] b_bl;
    logic [23:0] c_ceiling;
    logic [23:0] c_t3;

    pv_delay #(.WIDTH(21), .DEPTH(STAGE_CB)) u_delay_b (
        .clk(clk),
        .enable(enable[STAGE_CB-1:0]),
        .in_data(b_op),
        .out_data(b_op_ceiling)
    );

    pv_delay #(.WIDTH(21), .DEPTH(STAGE_VJ - STAGE_CB)) u_delay_b_vj (
        .clk(clk),
        .enable(enable[STAGE_VJ-1:STAGE_CB]),
        .in_data(b_op_ceiling),
        .out_data(b_op_vj)
    );

    pv_delay #(.WIDTH(21), .DEPTH(STAGE_BL - STAGE_VJ)) u_delay_b_bl (
        .clk(clk),
        .enable(enable[STAGE_BL-1:STAGE_VJ]),
        .in_data(b_op_vj),
        .out_data(b_op_bl)
    );

    pv_delay #(.WIDTH(21), .DEPTH(STAGE_CC)) u_delay_c (
        .clk(clk),
        .enable(enable[STAGE_CC-1:0]),
        .in_data(c_op),
        .out_data(c_op_ceiling)
    );

    pv_delay #(.WIDTH(21), .DEPTH(STAGE_T3 - 1 - STAGE_CC)) u_delay_c_t3 (
        .clk(clk),
        .enable(enable[STAGE_T3-2:STAGE_CC]),
        .in_data(c_op_ceiling),
        .out_data(c_op_late)
    );

    // b goes to multiplier inputs, so its fraction bypasses the zero mask of the widening. A zero
    // exponent still zeroes the product in pv_fmul and withholds the ceiling, so results are unchanged.
    assign b_ceiling = {1'b0, op_exponent(b_op_ceiling[20:15]), b_op_ceiling[14:0]};
    assign b_vj = {1'b0, op_exponent(b_op_vj[20:15]), b_op_vj[14:0]};
    assign b_bl = {1'b0, op_exponent(b_op_bl[20:15]), b_op_bl[14:0]};

    pv_op_to_f24 u_widen_c_ceiling (
        .a(c_op_ceiling),
        .y(c_ceiling)
    );

    // |c| is widened a stage ahead of x and registered as f24, three flops more, because the
    // exponent compare in the adder's first stage is among the lane's longest paths.
    pv_op_to_f24 u_widen_c_t3 (
        .a(c_op_late),
        .y(c_late)
    );

    always_ff @(posedge clk) begin
        if (valid[STAGE_T3-1]) begin
            c_t3 <= c_late;
        end
    end

    // start ceiling
    logic [23:0] ceiling;
    logic        ceiling_above_ip;

    if (STAGE_T1 + CEIL_LAT != STAGE_VM) begin : g_ceiling_check
        $error("pv_lane: the start ceiling no longer meets the clamped start at STAGE_VM");
    end

    pv_start_ceiling u_ceiling (
        .clk(clk),
        .enable(enable[STAGE_VM-1:STAGE_T1]),
        .ip(ip),
        .i_cur(context_i[tag[STAGE_T1].string_index]),
        .widen(fresh && tag[STAGE_T1].iteration == 2'd0),
        .c_mag(c_ceiling),
        .b(b_ceiling),
        .t2(t2_ceiling),
        .gsh(context_gsh[tag[STAGE_T1].string_index]),
        .ceiling(ceiling),
        .above_ip(ceiling_above_ip)
    );

    // v = V0 - t1
    logic [23:0] v0_t1;
    logic [23:0] v;

    pv_delay #(.WIDTH(24), .DEPTH(STAGE_T1)) u_delay_v0 (
        .clk(clk),
        .enable(enable[STAGE_T1-1:0]),
        .in_data(v0),
        .out_data(v0_t1)
    );

    pv_fadd u_add_v (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(valid[STAGE_T1]),
        .a(v0_t1),
        .b({~t1[23], t1[22:0]}),
        .out_valid(unused_valid[3]),
        .y(v)
    );

    // V = min(max0(v), vmax)
    // Both compares run side by side on v and on +0, so the stage holds one compare and one mux.
    logic        v_low;
    logic        v_high;
    logic        zero_high;
    logic        take_vmax;
    logic [23:0] v_clamp;

    assign v_low = v[23] || f24_is_zero(v);
    assign v_high = f24_order_unit(v) > vmax_order;
    assign zero_high = 24'h800000 > vmax_order;
    assign take_vmax = v_low ? zero_high : v_high;

    always_ff @(posedge clk) begin
        if (valid[STAGE_V]) begin
            v_clamp <= take_vmax ? vmax_v : (v_low ? F24_ZERO : v);
        end
    end

    // V = min(V, ceiling)
    logic        take_ceiling;
    logic [23:0] v_start;
    logic        start_zero;
    logic        vn_over;

    assign take_ceiling = f24_order(v_clamp) > {1'b1, ceiling[22:0]};

    always_ff @(posedge clk) begin
        if (valid[STAGE_VM]) begin
            v_start <= take_ceiling ? ceiling : v_clamp;
            start_zero <= take_ceiling ? f24_is_zero(ceiling) : f24_is_zero(v_clamp);
            // a positive Vn overstates where I is above Ip or the start is lowered to the ceiling
            vn_over <= ceiling_above_ip || take_ceiling;
        end
    end

    // Vj = V + t2
    logic [23:0] vj;

    pv_fadd u_add_vj (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(valid[STAGE_VC]),
        .a(v_start),
        .b(t2_vc),
        .out_valid(unused_valid[4]),
        .y(vj)
    );

    // t3 = b * Vj, t4 = Gsh * Vj
    logic [23:0] t3;
    logic [23:0] t4;

    pv_fmul u_mul_t3 (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(valid[STAGE_VJ]),
        .a(b_vj),
        .b(vj),
        .out_valid(unused_valid[5]),
        .y(t3)
    );

    pv_fmul u_mul_t4 (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(valid[STAGE_VJ]),
        .a(gsh_vj),
        .b(vj),
        .out_valid(unused_valid[6]),
        .y(t4)
    );

    // x = t3 - |c|, t5 = Ip - t4
    logic [23:0] x;
    logic [23:0] t5;
    logic [23:0] t5_e;

    pv_fadd u_add_x (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(valid[STAGE_T3]),
        .a(t3),
        .b({~c_t3[23], c_t3[22:0]}),
        .out_valid(unused_valid[7]),
        .y(x)
    );

    pv_fadd u_add_t5 (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(valid[STAGE_T3]),
        .a(ip_t3),
        .b({~t4[23], t4[22:0]}),
        .out_valid(unused_valid[8]),
        .y(t5)
    );

    pv_delay #(.WIDTH(24), .DEPTH(STAGE_E - STAGE_X)) u_delay_t5 (
        .clk(clk),
        .enable(enable[STAGE_E-1:STAGE_X]),
        .in_data(t5),
        .out_data(t5_e)
    );

    // E = exp2(x)
    logic [23:0] e_diode;

    pv_exp2 u_exp2 (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(valid[STAGE_X]),
        .a(x),
        .out_valid(unused_valid[9]),
        .y(e_diode)
    );

    // bl = b * LN2, timed to meet E
    logic [23:0] bl;

    pv_fmul u_mul_bl (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(valid[STAGE_BL]),
        .a(b_bl),
        .b(F24_LN2),
        .out_valid(unused_valid[10]),
        .y(bl)
    );

    // Id = t5 - E, t6 = E * bl
    logic [23:0] id_e;
    logic [23:0] t6;

    pv_fadd u_add_id (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(valid[STAGE_E]),
        .a(t5_e),
        .b({~e_diode[23], e_diode[22:0]}),
        .out_valid(unused_valid[11]),
        .y(id_e)
    );

    pv_fmul u_mul_t6 (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(valid[STAGE_E]),
        .a(e_diode),
        .b(bl),
        .out_valid(unused_valid[12]),
        .y(t6)
    );

    // g = t6 + Gsh
    logic [23:0] g;

    pv_fadd u_add_g (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(valid[STAGE_T6]),
        .a(t6),
        .b(gsh_t6),
        .out_valid(unused_valid[13]),
        .y(g)
    );

    // e = Id - I, timed to meet rg
    logic [23:0] id_ei;
    logic [23:0] id_vn;
    logic [23:0] residual;

    pv_delay #(.WIDTH(24), .DEPTH(STAGE_EI - STAGE_ID)) u_delay_id (
        .clk(clk),
        .enable(enable[STAGE_EI-1:STAGE_ID]),
        .in_data(id_e),
        .out_data(id_ei)
    );

    pv_delay #(.WIDTH(24), .DEPTH(STAGE_VN - STAGE_EI)) u_delay_id_vn (
        .clk(clk),
        .enable(enable[STAGE_VN-1:STAGE_EI]),
        .in_data(id_ei),
        .out_data(id_vn)
    );

    pv_fadd u_add_e (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(valid[STAGE_EI]),
        .a(id_ei),
        .b({~i_ei[23], i_ei[22:0]}),
        .out_valid(unused_valid[14]),
        .y(residual)
    );

    // rg = recip(g)
    logic [23:0] rg;

    pv_recip u_recip (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(valid[STAGE_G]),
        .a(g),
        .out_valid(unused_valid[15]),
        .y(rg)
    );

    // t7 = e * rg, r = rg + Rs
    logic [23:0] t7;
    logic [23:0] r;
    logic [23:0] r_vn;

    pv_fmul u_mul_t7 (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(valid[STAGE_RG]),
        .a(residual),
        .b(rg),
        .out_valid(unused_valid[16]),
        .y(t7)
    );

    pv_fadd u_add_r (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(valid[STAGE_RG]),
        .a(rg),
        .b(rs_rg),
        .out_valid(unused_valid[17]),
        .y(r)
    );

    pv_delay #(.WIDTH(24), .DEPTH(STAGE_VN - STAGE_R)) u_delay_r (
        .clk(clk),
        .enable(enable[STAGE_VN-1:STAGE_R]),
        .in_data(r),
        .out_data(r_vn)
    );

    // Vn = V + t7
    logic [23:0] v_t7;
    logic [23:0] v_next;
    logic        start_zero_vn;
    logic        vn_over_vn;

    pv_delay #(.WIDTH(24), .DEPTH(STAGE_T7 - STAGE_VC)) u_delay_v (
        .clk(clk),
        .enable(enable[STAGE_T7-1:STAGE_VC]),
        .in_data(v_start),
        .out_data(v_t7)
    );

    pv_delay #(.WIDTH(2), .DEPTH(STAGE_VN - STAGE_VC)) u_delay_start_zero (
        .clk(clk),
        .enable(enable[STAGE_VN-1:STAGE_VC]),
        .in_data({vn_over, start_zero}),
        .out_data({vn_over_vn, start_zero_vn})
    );

    pv_fadd u_add_vn (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(valid[STAGE_T7]),
        .a(v_t7),
        .b(t7),
        .out_valid(unused_valid[18]),
        .y(v_next)
    );

    // bypass
    logic bypass;

    assign bypass = start_zero_vn && f24_is_neg(v_next);

    always_ff @(posedge clk) begin
        if (valid[STAGE_VN]) begin
            vo <= bypass ? F24_ZERO : v_next;
            ro <= bypass ? F24_ZERO : r_vn;
            vn <= v_next;
            rn <= r_vn;
            id <= id_vn;
            out_start_zero <= start_zero_vn;
            out_vn_over <= vn_over_vn;
        end
    end

    assign early_valid = valid[LANE_LAT-1];
    assign early_tag = tag[LANE_LAT-1];
    assign out_valid = valid[LANE_LAT];
    assign out_tag = tag[LANE_LAT];

endmodule
