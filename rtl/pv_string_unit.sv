module pv_string_unit
    import pv_arith_pkg::FADD_LAT;
    import pv_arith_pkg::FMUL_LAT;
    import pv_arith_pkg::RECIP_LAT;
    import pv_arith_pkg::F24_ZERO;
    import pv_arith_pkg::f24_is_zero;
    import pv_arith_pkg::f24_is_neg;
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
    input  logic [LANES-1:0]       lane_start_zero,
    input  logic [LANES-1:0]       lane_vn_over,
    input  logic                   fresh,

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
    localparam int U_HIGH_SUM = U_SUM - 1;
    localparam int U_LOW_SUM = U_SUM + 1;
    localparam int U_HIGH_HALF = U_HIGH_SUM + FADD_LAT;
    localparam int U_CURRENT = U_SUM + FADD_LAT;
    localparam int U_BOUND = U_LOW_SUM + FADD_LAT;
    localparam int U_CHANGE = U_BOUND + 1;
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

    // substrings whose positive Vn overstates (left bypass, I above Ip or a start at the ceiling), and substrings
    // that fell below zero, in this iteration
    logic [LANES-1:0] left_now;
    logic [LANES-1:0] fell_now;
    logic             left_seen;
    logic             fell_seen;
    logic             string_left;
    logic             string_fell;

    for (genvar l = 0; l < LANES; l++) begin : g_evidence
        assign left_now[l] = (lane_start_zero[l] || lane_vn_over[l]) && !lane_vn[l][23] && !f24_is_zero(lane_vn[l]);
        assign fell_now[l] = !lane_start_zero[l] && f24_is_neg(lane_vn[l]);
    end

    assign string_left = |left_now || (lane_tag.issue != 5'd0 && left_seen);
    assign string_fell = |fell_now || (lane_tag.issue != 5'd0 && fell_seen);

    always_ff @(posedge clk) begin
        if (lane_valid) begin
            left_seen <= string_left;
            fell_seen <= string_fell;
        end
    end

    // string end
    // These registers are loaded once per string and read within the next 30 cycles, before the
    // following string's last issue can reload them.
    logic        end_valid;
    logic [1:0]  end_string;
    logic [1:0]  end_iteration;
    logic        end_left;
    logic        end_fell;
    logic        lane1_leads;
    logic [23:0] bypass_v;
    logic [23:0] bypass_r;
    logic [23:0] vin;
    logic [23:0] last_vin;
    logic        vin_rose;
    logic        vin_fell;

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
            end_left <= string_left;
            end_fell <= string_fell;
        end
    end

    assign lane1_leads = lead_order[1] > lead_order[0] || (lead_order[1] == lead_order[0] && lead_issue[1] < lead_issue[0]);

    always_ff @(posedge clk) begin
        if (end_valid) begin
            bypass_v <= lane1_leads ? lead_vn[1] : lead_vn[0];
            bypass_r <= lane1_leads ? lead_rn[1] : lead_rn[0];
            vin <= f24_max0(step_vin);
            vin_rose <= f24_gt(f24_max0(step_vin), last_vin);
            vin_fell <= f24_gt(last_vin, f24_max0(step_vin));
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

    // bounds of the current
    // A bound is an earlier I, which is negative after a step with a negative imax, so whole words are kept.
    // Iteration 0 keeps low unless Vin rose and high unless Vin fell since the string's last step, and neither
    // on new terms. Iteration 0 on new terms takes no low bound, since its widened start ceiling lets the
    // substrings start high and SV overstate.
    logic [3:0]       low_set;
    logic [3:0]       high_set;
    logic [3:0][23:0] low_bound;
    logic [3:0][23:0] high_bound;
    logic [23:0]      current_start;
    logic             sum_above;
    logic             low_kept;
    logic             high_kept;
    logic             new_low;
    logic             new_high;

    assign current_start = i_cur[end_string];
    assign sum_above = f24_gt(sv, vin);
    assign low_kept = low_set[end_string] && (end_iteration != 2'd0 || (!fresh && !vin_rose));
    assign high_kept = high_set[end_string] && (end_iteration != 2'd0 || (!fresh && !vin_fell));
    assign new_low = sum_above && !end_left && !(fresh && end_iteration == 2'd0)
                     && (!low_kept || f24_gt(current_start, low_bound[end_string]));
    assign new_high = !sum_above && !end_fell && (!high_kept || f24_gt(high_bound[end_string], current_start));

    // Every string runs iteration 0 of every step at one Vin, so the Vin of string 3's iteration 0 is every string's
    // Vin of the last step.
    always_ff @(posedge clk) begin
        if (update_valid[0] && end_string == 2'd3 && end_iteration == 2'd0) begin
            last_vin <= vin;
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_bounds
        always_ff @(posedge clk) begin
            if (!rst_n || cold_start) begin
                low_set[k] <= 1'b0;
                high_set[k] <= 1'b0;
            end else if (update_valid[0] && end_string == 2'(k)) begin
                low_set[k] <= low_kept || new_low;
                high_set[k] <= high_kept || new_high;
            end
        end

        always_ff @(posedge clk) begin
            if (update_valid[0] && end_string == 2'(k) && new_low) begin
                low_bound[k] <= current_start;
            end
            if (update_valid[0] && end_string == 2'(k) && new_high) begin
                high_bound[k] <= current_start;
            end
        end
    end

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
    logic [23:0] current_old;

    always_ff @(posedge clk) begin
        if (update_valid[0]) begin
            current_old <= current_start;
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

    // clamp to dimax, adder operands
    logic        step_below;
    logic        step_above;
    logic        take_high;
    logic [23:0] addend;

    assign step_below = step_low_order > f24_order_unit(step);
    assign step_above = f24_order_unit(step) > step_high_order;
    assign take_high = step_below ? low_above : step_above;

    // direction of the step, for the nudge
    logic [23:0] step_taken;
    logic        step_zero;
    logic        step_negative;

    assign step_taken = take_high ? step_high : (step_below ? step_low : step);

    always_ff @(posedge clk) begin
        if (update_valid[U_CLAMP]) begin
            step_zero <= f24_is_zero(step_taken);
            step_negative <= step_taken[23];
        end
    end

    always_ff @(posedge clk) begin
        if (update_valid[U_CLAMP]) begin
            addend <= step_taken;
        end else if (update_valid[U_HIGH_SUM-1]) begin
            addend <= high_bound[update_string];
        end else if (update_valid[U_LOW_SUM-1]) begin
            addend <= low_bound[update_string];
        end
    end

    // I + high, I + d and I + low
    // The adder is idle between strings, so it forms the bound sums in the cycles either side of I + d, and only
    // the first of them has to wait in a register.
    logic [23:0] current_sum;

    pv_fadd u_add_current (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(update_valid[U_HIGH_SUM] || update_valid[U_SUM] || update_valid[U_LOW_SUM]),
        .a(current_old),
        .b(addend),
        .out_valid(unused_valid[3]),
        .y(current_sum)
    );

    // sum halved by its exponent
    logic [23:0] sum_half;
    logic [23:0] high_half;

    assign sum_half = (current_sum[22:15] <= 8'd1) ? F24_ZERO
                                                   : {current_sum[23], current_sum[22:15] - 8'd1, current_sum[14:0]};

    always_ff @(posedge clk) begin
        if (update_valid[U_HIGH_HALF]) begin
            high_half <= sum_half;
        end
    end

    // In = min(max0(I + d), imax), or halfway to the bound that it would reach
    // current_next holds In for one cycle and then takes the halved sum where the step reaches its bound. A
    // halfway point that rounds back to I takes the bound itself, so that a bound an ulp from I cannot hold it.
    logic        sum_low;
    logic        take_imax;
    logic [23:0] current_new;
    logic [23:0] current_next;
    logic        rising;
    logic        high_reached;
    logic        low_reached;

    assign sum_low = current_sum[23] || f24_is_zero(current_sum);
    assign take_imax = sum_low ? zero_above : f24_order_unit(current_sum) > current_high_order;
    assign current_new = take_imax ? current_high : (sum_low ? F24_ZERO : current_sum);

    // a nonzero step that leaves I + d at I moves I to the next value in its direction
    logic        sum_stuck;
    logic        nudge;
    logic        nudge_up;
    logic [23:0] current_below;

    always_ff @(posedge clk) begin
        if (update_valid[U_CURRENT]) begin
            sum_stuck <= current_sum == current_old;
        end
    end

    assign nudge = sum_stuck && !step_zero && current_next == current_old && !current_old[23]
                   && !f24_is_zero(current_old);
    assign nudge_up = !step_negative && f24_gt(current_high, current_old);
    assign current_below = current_old - 24'd1;

    assign rising = f24_gt(current_next, current_old);
    assign high_reached = high_set[update_string] && f24_gt(high_bound[update_string], current_old)
                          && !f24_gt(high_bound[update_string], current_next);
    assign low_reached = low_set[update_string] && f24_gt(current_old, low_bound[update_string])
                         && !f24_gt(current_next, low_bound[update_string]);

    always_ff @(posedge clk) begin
        if (update_valid[U_CURRENT]) begin
            current_next <= current_new;
        end else if (update_valid[U_BOUND] && rising && high_reached) begin
            current_next <= high_half == current_old ? high_bound[update_string] : high_half;
        end else if (update_valid[U_BOUND] && !rising && low_reached) begin
            current_next <= sum_half == current_old ? low_bound[update_string] : sum_half;
        end else if (update_valid[U_BOUND] && nudge && nudge_up) begin
            current_next <= current_old + 24'd1;
        end else if (update_valid[U_BOUND] && nudge && step_negative) begin
            current_next <= f24_is_zero(current_below) ? F24_ZERO : current_below;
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
