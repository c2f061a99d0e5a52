module pv_string_unit
    import pv_arith_pkg::FADD_LAT;
    import pv_arith_pkg::FMUL_LAT;
    import pv_arith_pkg::RECIP_LAT;
    import pv_arith_pkg::F24_ZERO;
    import pv_arith_pkg::f24_is_zero;
    import pv_arith_pkg::f24_gt;
    import pv_arith_pkg::f24_neg;
    import pv_arith_pkg::f24_max0;
    import pv_lane_pkg::lane_tag_t;
    import pv_lane_pkg::f24_order;
    import pv_lane_pkg::f24_order_unit;
#(
    parameter int LANES = 2
) (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   early_valid,
    input  logic [4:0]             early_issue,
    input  logic                   lane_valid,
    input  lane_tag_t              lane_tag,
    input  logic [LANES-1:0][23:0] lane_vo,
    input  logic [LANES-1:0][23:0] lane_ro,
    input  logic [LANES-1:0][23:0] lane_vn,
    input  logic [LANES-1:0][23:0] lane_rn,
    input  logic [LANES-1:0][23:0] lane_id,

    input  logic [23:0]            step_vin,
    input  logic [23:0]            imax,
    input  logic [23:0]            dimax,
    input  logic [23:0]            gceil,
    input  logic [3:0]             string_enable,
    input  logic                   cold_start,

    output logic [3:0][23:0]       i_cur,
    output logic [3:0][23:0]       di,
    output logic [3:0]             cold,

    output logic                   res_valid,
    output logic [1:0]             res_string,
    output logic [23:0]            res_current,
    output logic [23:0]            res_conductance
);

    localparam int LAST_ISSUE = 29;

    // update stages, counted from the cycle in which both string sums leave the reduction
    localparam int DIVIDE_LAT = (RECIP_LAT > FADD_LAT) ? RECIP_LAT : FADD_LAT;
    localparam int U_DIVIDE = 1 + DIVIDE_LAT;
    localparam int U_CLAMP = U_DIVIDE + FMUL_LAT;
    localparam int U_SUM = U_CLAMP + 1;
    localparam int U_CURRENT = U_SUM + FADD_LAT;
    localparam int U_CHANGE = U_CURRENT + 1;
    localparam int U_DELTA = U_CHANGE + FADD_LAT;

    if (LANES != 2) begin : g_lanes_check
        $error("pv_string_unit supports LANES = 2 only");
    end

    if (FADD_LAT != 3) begin : g_adder_check
        $error("the partial-sum loop is four cycles long and holds one pad register behind a three-cycle adder");
    end

    // partial sums of Vo and ro per lane
    logic                   pad_zero;
    logic [LANES-1:0][23:0] sum_v;
    logic [LANES-1:0][23:0] sum_r;

    assign pad_zero = early_issue < 5'd4;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        pv_string_sum u_sum_v (
            .clk(clk),
            .rst_n(rst_n),
            .add_valid(lane_valid),
            .value(lane_vo[l]),
            .pad_load(early_valid),
            .pad_zero(pad_zero),
            .sum(sum_v[l])
        );

        pv_string_sum u_sum_r (
            .clk(clk),
            .rst_n(rst_n),
            .add_valid(lane_valid),
            .value(lane_ro[l]),
            .pad_load(early_valid),
            .pad_zero(pad_zero),
            .sum(sum_r[l])
        );
    end

    // issue of the sums leaving the adders
    // The last four partial sums leave as P2, P3, P0, P1 (issues 26 to 29).
    logic [FADD_LAT:1] issue_valid;
    logic [4:0]        issue [1:FADD_LAT];
    logic [4:0]        sum_issue;
    logic              last_round;
    logic              low_capture;
    logic              high_capture;
    logic              reduce_start;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_valid <= '0;
        end else begin
            issue_valid <= {issue_valid[FADD_LAT-1:1], lane_valid};
        end
    end

    always_ff @(posedge clk) begin
        if (lane_valid) begin
            issue[1] <= lane_tag.issue;
        end
        for (int s = 2; s <= FADD_LAT; s++) begin
            if (issue_valid[s-1]) begin
                issue[s] <= issue[s-1];
            end
        end
    end

    assign sum_issue = issue[FADD_LAT];
    assign last_round = issue_valid[FADD_LAT] && sum_issue > 5'(LAST_ISSUE - 4);
    assign low_capture = last_round && !sum_issue[0];
    assign high_capture = last_round && sum_issue[0];
    assign reduce_start = issue_valid[FADD_LAT] && sum_issue == 5'(LAST_ISSUE - 2);

    // string sums
    logic        sv_valid;
    logic        sr_valid;
    logic [23:0] sv;
    logic [23:0] sr;

    pv_string_tree u_tree_v (
        .clk(clk),
        .rst_n(rst_n),
        .sum_0(sum_v[0]),
        .sum_1(sum_v[1]),
        .low_capture(low_capture),
        .high_capture(high_capture),
        .reduce_start(reduce_start),
        .total_valid(sv_valid),
        .total(sv)
    );

    pv_string_tree u_tree_r (
        .clk(clk),
        .rst_n(rst_n),
        .sum_0(sum_r[0]),
        .sum_1(sum_r[1]),
        .low_capture(low_capture),
        .high_capture(high_capture),
        .reduce_start(reduce_start),
        .total_valid(sr_valid),
        .total(sr)
    );

    // largest Id per lane, in issue order
    // The holder keeps the order code of its Id, so each issue costs one compare before the load.
    logic [LANES-1:0][23:0] lead_order;
    logic [LANES-1:0][23:0] lead_vn;
    logic [LANES-1:0][23:0] lead_rn;
    logic [LANES-1:0][4:0]  lead_issue;

    for (genvar l = 0; l < LANES; l++) begin : g_lead
        always_ff @(posedge clk) begin
            if (lane_valid && (lane_tag.issue == 5'd0 || f24_order_unit(lane_id[l]) > lead_order[l])) begin
                lead_order[l] <= f24_order_unit(lane_id[l]);
                lead_vn[l] <= lane_vn[l];
                lead_rn[l] <= lane_rn[l];
                lead_issue[l] <= lane_tag.issue;
            end
        end
    end

    // string end
    // These registers are loaded once per string and read within the next 30 cycles, before the
    // following string's last issue can reload them.
    logic        end_valid;
    logic [1:0]  end_string;
    logic [1:0]  end_iteration;
    logic        lane1_leads;
    logic [23:0] bypass_v;
    logic [23:0] bypass_r;
    logic [23:0] vin;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            end_valid <= 1'b0;
        end else begin
            end_valid <= lane_valid && lane_tag.issue == 5'(LAST_ISSUE);
        end
    end

    always_ff @(posedge clk) begin
        if (lane_valid && lane_tag.issue == 5'(LAST_ISSUE)) begin
            end_string <= lane_tag.string_index;
            end_iteration <= lane_tag.iteration;
        end
    end

    assign lane1_leads = lead_order[1] > lead_order[0] || (lead_order[1] == lead_order[0] && lead_issue[1] < lead_issue[0]);

    always_ff @(posedge clk) begin
        if (end_valid) begin
            bypass_v <= lane1_leads ? lead_vn[1] : lead_vn[0];
            bypass_r <= lane1_leads ? lead_rn[1] : lead_rn[0];
            vin <= f24_max0(step_vin);
        end
    end

    // update valids
    logic [U_DELTA:1] update_pipe;
    // only the stages that start an operation are read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [U_DELTA:0] update_valid;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update_pipe <= '0;
        end else begin
            update_pipe <= {update_pipe[U_DELTA-1:1], sv_valid};
        end
    end

    assign update_valid = {update_pipe, sv_valid};

    // numerator and denominator, limits of this update
    // The limits are registered here so that the clamp stages compare against flops alone.
    logic        sr_zero;
    logic [23:0] num_source;
    logic [23:0] den;
    logic [1:0]  update_string;
    logic [1:0]  update_iteration;
    logic [23:0] step_high;
    logic [23:0] step_low;
    logic [23:0] step_high_order;
    logic [23:0] step_low_order;
    logic        low_above;
    logic [23:0] current_high;
    logic [23:0] current_high_order;
    logic        zero_above;
    logic [23:0] ceiling;
    logic        enabled;

    always_ff @(posedge clk) begin
        if (update_valid[0]) begin
            sr_zero <= f24_is_zero(sr);
            num_source <= f24_is_zero(sr) ? bypass_v : sv;
            den <= f24_is_zero(sr) ? bypass_r : sr;
            update_string <= end_string;
            update_iteration <= end_iteration;
            step_high <= dimax;
            step_low <= f24_neg(dimax);
            step_high_order <= f24_order(dimax);
            step_low_order <= f24_order(f24_neg(dimax));
            low_above <= f24_gt(f24_neg(dimax), dimax);
            current_high <= imax;
            current_high_order <= f24_order(imax);
            zero_above <= f24_gt(F24_ZERO, imax);
            ceiling <= gceil;
            enabled <= string_enable[end_string];
        end
    end

    // d = (num - Vin) * recip(den)
    logic [23:0] num;
    logic [23:0] den_recip;
    logic [23:0] step;
    logic [5:0]  unused_valid;

    assign unused_valid[5] = sr_valid;

    pv_fadd u_add_num (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(update_valid[1]),
        .a(num_source),
        .b({~vin[23], vin[22:0]}),
        .out_valid(unused_valid[0]),
        .y(num)
    );

    pv_recip u_recip (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(update_valid[1]),
        .a(den),
        .out_valid(unused_valid[1]),
        .y(den_recip)
    );

    pv_fmul u_mul_step (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(update_valid[U_DIVIDE]),
        .a(num),
        .b(den_recip),
        .out_valid(unused_valid[2]),
        .y(step)
    );

    // clamp to dimax, read the current
    logic        step_below;
    logic        step_above;
    logic        take_high;
    logic [23:0] step_clamped;
    logic [23:0] current_old;

    assign step_below = step_low_order > f24_order_unit(step);
    assign step_above = f24_order_unit(step) > step_high_order;
    assign take_high = step_below ? low_above : step_above;

    always_ff @(posedge clk) begin
        if (update_valid[U_CLAMP]) begin
            step_clamped <= take_high ? step_high : (step_below ? step_low : step);
            current_old <= i_cur[update_string];
        end
    end

    // In = min(max0(I + d), imax)
    logic [23:0] current_sum;
    logic        sum_low;
    logic        take_imax;
    logic [23:0] current_new;
    logic [23:0] current_next;

    pv_fadd u_add_current (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(update_valid[U_SUM]),
        .a(current_old),
        .b(step_clamped),
        .out_valid(unused_valid[3]),
        .y(current_sum)
    );

    assign sum_low = current_sum[23] || f24_is_zero(current_sum);
    assign take_imax = sum_low ? zero_above : f24_order_unit(current_sum) > current_high_order;
    assign current_new = take_imax ? current_high : (sum_low ? F24_ZERO : current_sum);

    always_ff @(posedge clk) begin
        if (update_valid[U_CURRENT]) begin
            current_next <= current_new;
        end
    end

    // dI = In - I
    logic [23:0] change;

    pv_fadd u_add_change (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(update_valid[U_CHANGE]),
        .a(current_next),
        .b({~current_old[23], current_old[22:0]}),
        .out_valid(unused_valid[4]),
        .y(change)
    );

    // string state
    // I and dI reset like a cold start, so the first step after reset reads defined values.
    for (genvar k = 0; k < 4; k++) begin : g_state
        always_ff @(posedge clk) begin
            if (!rst_n || cold_start) begin
                i_cur[k] <= F24_ZERO;
                cold[k] <= 1'b1;
            end else if (update_valid[U_CHANGE] && update_string == 2'(k)) begin
                i_cur[k] <= current_next;
                cold[k] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n || cold_start) begin
                di[k] <= F24_ZERO;
            end else if (update_valid[U_DELTA] && update_string == 2'(k)) begin
                di[k] <= change;
            end
        end
    end

    // results after iteration 3
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
        end else begin
            res_valid <= update_valid[U_CHANGE] && update_iteration == 2'd3;
        end
    end

    always_ff @(posedge clk) begin
        if (update_valid[U_CHANGE] && update_iteration == 2'd3) begin
            res_string <= update_string;
            res_current <= enabled ? current_next : F24_ZERO;
            res_conductance <= enabled ? (sr_zero ? ceiling : den_recip) : F24_ZERO;
        end
    end

endmodule
