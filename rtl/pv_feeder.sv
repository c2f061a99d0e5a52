module pv_feeder (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  refresh_start,
    input  logic [2:0]            refresh_input,
    input  logic                  refresh_next,
    input  logic [3:0][2:0]       refresh_types,
    output logic                  refresh_busy,

    output logic                  type_read_valid,
    output logic                  type_read_next,
    output logic [2:0]            type_read_index,
    input  logic [4:0][23:0]      type_read_data,
    input  logic [3:0][23:0]      applied_temps,
    input  logic [3:0][23:0]      next_temps,

    input  logic [23:0]           frame_weight,
    input  logic                  two_frames,
    output logic                  frame_read_valid,
    output logic [2:0]            frame_read_input,
    output logic                  frame_read_slot,
    output logic [5:0]            frame_read_word,
    input  logic                  frame_read_data_valid,
    input  logic [63:0]           frame_read_data,

    output logic [7:0]            tile_op_valid,
    output logic [55:0]           tile_op_addr,
    output logic [511:0]          tile_op_data
);

    import pv_arith_pkg::*;
    import pv_feeder_pkg::*;

    localparam int READ_LATENCY = 3;

    // elaboration checks
    if (STAGE_SCALE + FMUL_LAT != STAGE_TEMP + RECIP_LAT) begin : g_latency_check
        $error("pv_feeder: recip and scale branches no longer meet at STAGE_POLY");
    end
    if (FEED_FRONT + STAGE_WORD >= MODULES) begin : g_depth_check
        $error("pv_feeder: pipeline deeper than the refresh spacing");
    end

    function automatic logic [23:0] negate(input logic [23:0] a);
        return {~a[23], a[22:0]};
    endfunction

    // frame reads
    logic            reading;
    logic            read_last;
    logic [6:0]      read_index;
    logic            read_enable;
    logic            start_next;
    logic [3:0][2:0] start_types;
    logic [1:0]      read_string;

    assign read_last = reading && read_index == 7'(MODULES - 1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reading <= 1'b0;
            read_enable <= 1'b0;
            read_index <= 7'd0;
        end else begin
            if (refresh_start) begin
                reading <= 1'b1;
                read_enable <= two_frames;
                read_index <= 7'd0;
            end else begin
                if (read_last) begin
                    reading <= 1'b0;
                    read_enable <= 1'b0;
                end
                if (reading) begin
                    read_index <= read_index + 7'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (refresh_start) begin
            frame_read_input <= refresh_input;
            start_next <= refresh_next;
            start_types <= refresh_types;
        end
    end

    assign frame_read_valid = read_enable;
    assign frame_read_slot = read_index[0];
    assign frame_read_word = read_index[6:1];

    always_comb begin
        if (read_index[6:1] < 6'd10) begin
            read_string = 2'd0;
        end else if (read_index[6:1] < 6'd20) begin
            read_string = 2'd1;
        end else if (read_index[6:1] < 6'd30) begin
            read_string = 2'd2;
        end else begin
            read_string = 2'd3;
        end
    end

    // read pipeline
    logic [READ_LATENCY-1:0] issue_valid;
    logic [READ_LATENCY-1:0] issue_slot;
    logic [READ_LATENCY-1:0] issue_first;
    logic [2:0]              issue_input [READ_LATENCY];
    logic [3:0]              issue_control [READ_LATENCY];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_valid <= '0;
        end else begin
            issue_valid <= {issue_valid[READ_LATENCY-2:0], reading};
        end
    end

    always_ff @(posedge clk) begin
        if (reading) begin
            issue_slot[0] <= read_index[0];
            issue_first[0] <= read_index == 7'd1;
            issue_input[0] <= frame_read_input;
            issue_control[0] <= {start_next, start_types[read_string]};
        end
        for (int i = 1; i < READ_LATENCY; i++) begin
            if (issue_valid[i-1]) begin
                issue_slot[i] <= issue_slot[i-1];
                issue_first[i] <= issue_first[i-1];
                issue_input[i] <= issue_input[i-1];
                issue_control[i] <= issue_control[i-1];
            end
        end
    end

    // frame words
    logic        arrive;
    logic [63:0] word_a;
    logic [31:0] word_b_high;

    assign arrive = issue_valid[READ_LATENCY-1] && frame_read_data_valid;

    always_ff @(posedge clk) begin
        if (arrive && !issue_slot[READ_LATENCY-1]) begin
            word_a <= frame_read_data;
        end
        if (arrive && issue_slot[READ_LATENCY-1]) begin
            word_b_high <= frame_read_data[63:32];
        end
    end

    // conversion
    logic       convert_even;
    logic       convert_odd;
    logic       convert_first;
    logic [3:0] odd_control;
    logic [3:0] convert_control;

    assign convert_even = issue_valid[READ_LATENCY-1] && issue_slot[READ_LATENCY-1];
    assign convert_first = convert_even && issue_first[READ_LATENCY-1];
    assign convert_control = convert_odd ? odd_control : issue_control[READ_LATENCY-1];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            convert_odd <= 1'b0;
        end else begin
            convert_odd <= convert_even;
        end
    end

    always_ff @(posedge clk) begin
        if (convert_even) begin
            odd_control <= issue_control[READ_LATENCY-1];
        end
    end

    logic [23:0] frame_ga;
    logic [23:0] frame_ta;
    logic [23:0] frame_gb;
    logic [23:0] frame_tb;

    pv_frame_to_f24 u_convert_ga (
        .a(convert_odd ? word_a[47:32] : word_a[15:0]),
        .y(frame_ga)
    );

    pv_frame_to_f24 u_convert_ta (
        .a(convert_odd ? word_a[63:48] : word_a[31:16]),
        .y(frame_ta)
    );

    pv_frame_to_f24 u_convert_gb (
        .a(convert_odd ? word_b_high[15:0] : frame_read_data[15:0]),
        .y(frame_gb)
    );

    pv_frame_to_f24 u_convert_tb (
        .a(convert_odd ? word_b_high[31:16] : frame_read_data[31:16]),
        .y(frame_tb)
    );

    // input being converted
    logic [2:0] entry_input;

    always_ff @(posedge clk) begin
        if (convert_first) begin
            entry_input <= issue_input[READ_LATENCY-1];
        end
    end

    // stage control
    // the type read is issued two stages ahead of the first multiply that needs it
    localparam int STAGE_TYPE_READ = STAGE_SCALE - 2;

    logic [STAGE_WORD:0] stage_valid;
    logic [STAGE_WORD:0] stage_first;
    logic [3:0]          stage_control [STAGE_TYPE_READ + 1];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[STAGE_WORD-1:0], convert_even || convert_odd};
        end
    end

    always_ff @(posedge clk) begin
        if (convert_even || convert_odd) begin
            stage_first[0] <= convert_first;
            stage_control[0] <= convert_control;
        end
        for (int t = 1; t <= STAGE_WORD; t++) begin
            if (stage_valid[t-1]) begin
                stage_first[t] <= stage_first[t-1];
            end
        end
        for (int t = 1; t <= STAGE_TYPE_READ; t++) begin
            if (stage_valid[t-1]) begin
                stage_control[t] <= stage_control[t-1];
            end
        end
    end

    // temperature settings, a stage ahead
    // tref is kept negated, so that the subtraction starts from the register
    logic [23:0] temp_min;
    logic [23:0] temp_max;
    logic [23:0] temp_def;
    logic [23:0] temp_ref_negated;

    logic low_next;
    logic high_next;
    logic temp_next;

    assign low_next = stage_control[STAGE_LOW-1][3];
    assign high_next = stage_control[STAGE_HIGH-1][3];
    assign temp_next = stage_control[STAGE_TEMP-1][3];

    always_ff @(posedge clk) begin
        if (stage_valid[STAGE_LOW-1]) begin
            temp_min <= low_next ? next_temps[TEMP_MIN] : applied_temps[TEMP_MIN];
        end
        if (stage_valid[STAGE_HIGH-1]) begin
            temp_max <= high_next ? next_temps[TEMP_MAX] : applied_temps[TEMP_MAX];
            temp_def <= high_next ? next_temps[TEMP_DEF] : applied_temps[TEMP_DEF];
        end
        if (stage_valid[STAGE_TEMP-1]) begin
            temp_ref_negated <= negate(temp_next ? next_temps[TEMP_REF] : applied_temps[TEMP_REF]);
        end
    end

    // type parameters
    // p1 and c1 load in front of their multipliers, and p0, kb and c0 follow the
    // module to the polynomial stage
    logic [23:0] param_p0;
    logic [23:0] param_p1;
    logic [23:0] param_kb;
    logic [23:0] param_c0;
    logic [23:0] param_c1;

    assign type_read_valid = stage_valid[STAGE_TYPE_READ];
    assign type_read_next = stage_control[STAGE_TYPE_READ][3];
    assign type_read_index = stage_control[STAGE_TYPE_READ][2:0];

    always_ff @(posedge clk) begin
        if (stage_valid[STAGE_SCALE-1]) begin
            param_p1 <= type_read_data[TYPE_P1];
            param_c1 <= type_read_data[TYPE_C1];
        end
    end

    pv_delay #(
        .WIDTH(72),
        .DEPTH(STAGE_POLY - STAGE_SCALE + 1)
    ) u_poly_param_delay (
        .clk(clk),
        .enable(stage_valid[STAGE_POLY-1:STAGE_SCALE-1]),
        .in_data({type_read_data[TYPE_C0], type_read_data[TYPE_KB], type_read_data[TYPE_P0]}),
        .out_data({param_c0, param_kb, param_p0})
    );

    // converted frame values
    logic [23:0] ga;
    logic [23:0] ta;
    logic [23:0] gb;
    logic [23:0] tb;

    always_ff @(posedge clk) begin
        if (convert_even || convert_odd) begin
            ga <= frame_ga;
            ta <= frame_ta;
            gb <= frame_gb;
            tb <= frame_tb;
        end
    end

    // interpolation
    logic        diff_g_valid;
    logic        diff_t_valid;
    logic [23:0] diff_g;
    logic [23:0] diff_t;

    pv_fadd u_diff_g (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(stage_valid[STAGE_DIFF]),
        .a(gb),
        .b(negate(ga)),
        .out_valid(diff_g_valid),
        .y(diff_g)
    );

    pv_fadd u_diff_t (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(stage_valid[STAGE_DIFF]),
        .a(tb),
        .b(negate(ta)),
        .out_valid(diff_t_valid),
        .y(diff_t)
    );

    // the weight is fixed while a refresh runs, so each multiplier takes its own copy
    // a stage ahead
    logic [23:0] weight_g_operand;
    logic [23:0] weight_t_operand;

    always_ff @(posedge clk) begin
        if (stage_valid[STAGE_WEIGHT-1]) begin
            weight_g_operand <= frame_weight;
            weight_t_operand <= frame_weight;
        end
    end

    logic        weight_g_valid;
    logic        weight_t_valid;
    logic [23:0] weight_g;
    logic [23:0] weight_t;

    pv_fmul u_weight_g (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(diff_g_valid),
        .a(weight_g_operand),
        .b(diff_g),
        .out_valid(weight_g_valid),
        .y(weight_g)
    );

    pv_fmul u_weight_t (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(diff_t_valid),
        .a(weight_t_operand),
        .b(diff_t),
        .out_valid(weight_t_valid),
        .y(weight_t)
    );

    logic [23:0] ga_delayed;
    logic [23:0] ta_delayed;

    pv_delay #(
        .WIDTH(48),
        .DEPTH(STAGE_SUM)
    ) u_frame_a_delay (
        .clk(clk),
        .enable(stage_valid[STAGE_SUM-1:0]),
        .in_data({ta, ga}),
        .out_data({ta_delayed, ga_delayed})
    );

    logic        sum_g_valid;
    logic        sum_t_valid;
    logic [23:0] sum_g;
    logic [23:0] sum_t;

    pv_fadd u_sum_g (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(weight_g_valid),
        .a(ga_delayed),
        .b(weight_g),
        .out_valid(sum_g_valid),
        .y(sum_g)
    );

    pv_fadd u_sum_t (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(weight_t_valid),
        .a(ta_delayed),
        .b(weight_t),
        .out_valid(sum_t_valid),
        .y(sum_t)
    );

    // clamps over two stages
    logic [23:0] g_positive;
    logic [23:0] t_low;

    always_ff @(posedge clk) begin
        if (sum_g_valid) begin
            g_positive <= f24_max0(sum_g);
        end
        if (sum_t_valid) begin
            t_low <= f24_max(sum_t, temp_min);
        end
    end

    // default without two frames
    // T is held twice, one copy for the subtraction and one for the reciprocal
    logic [23:0] g_final;
    logic [23:0] t_final;
    logic [23:0] t_final_recip;

    always_ff @(posedge clk) begin
        if (stage_valid[STAGE_HIGH]) begin
            g_final <= two_frames ? g_positive : F24_ZERO;
            t_final <= two_frames ? f24_min(t_low, temp_max) : temp_def;
            t_final_recip <= two_frames ? f24_min(t_low, temp_max) : temp_def;
        end
    end

    // dT and recip(T)
    // dT is formed twice, so that each multiplier of the next stage has its own operand register
    logic        temp_diff_p_valid;
    logic        temp_diff_c_valid;
    logic        temp_recip_valid;
    logic [23:0] temp_diff_p;
    logic [23:0] temp_diff_c;
    logic [23:0] temp_recip;

    pv_fadd u_temp_diff_p (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(stage_valid[STAGE_TEMP]),
        .a(t_final),
        .b(temp_ref_negated),
        .out_valid(temp_diff_p_valid),
        .y(temp_diff_p)
    );

    pv_fadd u_temp_diff_c (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(stage_valid[STAGE_TEMP]),
        .a(t_final),
        .b(temp_ref_negated),
        .out_valid(temp_diff_c_valid),
        .y(temp_diff_c)
    );

    pv_recip u_temp_recip (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(stage_valid[STAGE_TEMP]),
        .a(t_final_recip),
        .out_valid(temp_recip_valid),
        .y(temp_recip)
    );

    // p1 dT and c1 dT
    logic        scale_p_valid;
    logic        scale_c_valid;
    logic [23:0] scale_p;
    logic [23:0] scale_c;

    pv_fmul u_scale_p (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(temp_diff_p_valid),
        .a(param_p1),
        .b(temp_diff_p),
        .out_valid(scale_p_valid),
        .y(scale_p)
    );

    pv_fmul u_scale_c (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(temp_diff_c_valid),
        .a(param_c1),
        .b(temp_diff_c),
        .out_valid(scale_c_valid),
        .y(scale_c)
    );

    // polynomials and b
    logic        poly_p_valid;
    logic        poly_c_valid;
    logic        slope_valid;
    logic [23:0] poly_p;
    logic [23:0] poly_c;
    logic [23:0] slope;

    pv_fadd u_poly_p (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(scale_p_valid),
        .a(param_p0),
        .b(scale_p),
        .out_valid(poly_p_valid),
        .y(poly_p)
    );

    pv_fadd u_poly_c (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(scale_c_valid),
        .a(param_c0),
        .b(scale_c),
        .out_valid(poly_c_valid),
        .y(poly_c)
    );

    pv_fmul u_slope (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(temp_recip_valid),
        .a(param_kb),
        .b(temp_recip),
        .out_valid(slope_valid),
        .y(slope)
    );

    // G (p0 + p1 dT)
    logic [23:0] g_delayed;

    pv_delay #(
        .WIDTH(24),
        .DEPTH(STAGE_GAIN - STAGE_TEMP)
    ) u_g_delay (
        .clk(clk),
        .enable(stage_valid[STAGE_GAIN-1:STAGE_TEMP]),
        .in_data(g_final),
        .out_data(g_delayed)
    );

    logic        gain_valid;
    logic [23:0] gain;

    pv_fmul u_gain (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(poly_p_valid),
        .a(g_delayed),
        .b(poly_p),
        .out_valid(gain_valid),
        .y(gain)
    );

    // c and b wait
    logic [23:0] c_delayed;
    logic [23:0] slope_delayed;

    pv_delay #(
        .WIDTH(24),
        .DEPTH(STAGE_PACK - STAGE_GAIN)
    ) u_c_delay (
        .clk(clk),
        .enable({stage_valid[STAGE_PACK-1:STAGE_GAIN+1], poly_c_valid}),
        .in_data(poly_c),
        .out_data(c_delayed)
    );

    pv_delay #(
        .WIDTH(24),
        .DEPTH(STAGE_PACK - STAGE_POLY - FMUL_LAT)
    ) u_slope_delay (
        .clk(clk),
        .enable({stage_valid[STAGE_PACK-1:STAGE_POLY+FMUL_LAT+1], slope_valid}),
        .in_data(slope),
        .out_data(slope_delayed)
    );

    // operating-point word
    // c is never positive, so clearing the sign gives its magnitude
    logic [23:0] iph;
    logic [23:0] c_term;
    logic [20:0] iph_op;
    logic [20:0] slope_op;
    logic [20:0] c_op;

    assign iph = f24_max0(gain);
    assign c_term = f24_min(c_delayed, F24_ZERO);

    pv_f24_to_op u_iph_op (
        .a(iph),
        .y(iph_op)
    );

    pv_f24_to_op u_slope_op (
        .a(slope_delayed),
        .y(slope_op)
    );

    pv_f24_to_op u_c_op (
        .a(c_term & 24'h7FFFFF),
        .y(c_op)
    );

    logic        word_valid;
    logic [2:0]  word_input;
    logic [6:0]  word_module;
    logic [63:0] word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= gain_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (gain_valid) begin
            word <= {1'b0, c_op, slope_op, iph_op};
            word_module <= stage_first[STAGE_PACK] ? 7'd0 : word_module + 7'd1;
            if (stage_first[STAGE_PACK]) begin
                word_input <= entry_input;
            end
        end
    end

    // band to the tiles
    logic band_busy;

    pv_band_bus #(
        .ADDR_WIDTH(7),
        .DATA_WIDTH(64)
    ) u_op_band (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(word_valid),
        .in_tile(word_input),
        .in_addr(word_module),
        .in_data(word),
        .busy(band_busy),
        .tile_valid(tile_op_valid),
        .tile_addr(tile_op_addr),
        .tile_data(tile_op_data)
    );

    assign refresh_busy = reading || (|issue_valid) || convert_odd || (|stage_valid) || word_valid || band_busy;

endmodule
