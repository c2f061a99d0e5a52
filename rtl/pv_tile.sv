module pv_tile #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        scan_en,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out,

    input  logic        step_valid,
    input  logic        step_active,
    input  logic [23:0] step_vin,

    output logic        res_valid,
    output logic [1:0]  res_string,
    output logic [23:0] res_current,
    output logic [23:0] res_conductance,

    input  logic        op_valid,
    input  logic [6:0]  op_addr,
    input  logic [63:0] op_data,

    input  logic        cfg_valid,
    input  logic [4:0]  cfg_addr,
    input  logic [23:0] cfg_data
);

    if (LANES != 2) begin : g_lanes_check
        $error("pv_tile supports LANES = 2 only: one lane needs 960 cycles per step and a state word holds two substrings");
    end

    // scan chains are stitched after placement
    logic [15:0] unused_scan_in;

    assign unused_scan_in = scan_in;
    assign scan_out = '0;

    // reset and step port registers
    logic        reset_n;
    logic        step_valid_q;
    logic        step_active_q;
    logic [23:0] step_vin_q;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            step_valid_q <= 1'b0;
            step_active_q <= 1'b0;
        end else begin
            step_valid_q <= step_valid;
            if (step_valid) begin
                step_active_q <= step_active;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (step_valid) begin
            step_vin_q <= step_vin;
        end
    end

    // configuration
    logic                  tile_enable;
    logic                  tile_enable_next;
    logic                  cold_start;
    logic                  run_start;
    logic [3:0][23:0]      cfg_rs;
    logic [3:0][23:0]      cfg_gsh;
    logic [3:0][2:0][23:0] cfg_scale;
    logic [3:0][23:0]      cfg_vmax;
    logic [3:0]            string_enable;
    logic [23:0]           imax;
    logic [23:0]           dimax;
    logic [23:0]           gceil;

    assign run_start = step_valid_q && step_active_q && tile_enable;

    pv_tile_cfg u_cfg (
        .clk(clk),
        .rst_n(reset_n),
        .cfg_valid(cfg_valid),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_data),
        .run_start(run_start),
        .tile_enable(tile_enable),
        .tile_enable_next(tile_enable_next),
        .cold_start(cold_start),
        .rs(cfg_rs),
        .gsh(cfg_gsh),
        .scale(cfg_scale),
        .vmax(cfg_vmax),
        .string_enable(string_enable),
        .imax(imax),
        .dimax(dimax),
        .gceil(gceil)
    );

    // terms written since the last step
    // Iteration 0 of a step on new terms keeps no bound of an earlier step, takes no low bound and widens the
    // start ceiling's available current by 1 A. The flag runs on the free clock, since the feeder writes a tile
    // whose root gate is closed.
    logic terms_written;
    logic step_fresh;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            terms_written <= 1'b0;
            step_fresh <= 1'b0;
        end else begin
            terms_written <= op_valid || (terms_written && !run_start);
            if (run_start) begin
                step_fresh <= terms_written;
            end
        end
    end

    // root clock gate
    // The enable takes a control write a cycle early, so a step that starts right after it finds the
    // gate open. It also stays open while a step is busy, so a disable written in the gap takes
    // effect after the step's last result.
    logic busy;
    logic root_enable;
    logic gated_clk;

    always_ff @(posedge clk) begin
        root_enable <= !reset_n || tile_enable_next || run_start || busy;
    end

    pv_clock_gate u_root_gate (
        .clk(clk),
        .enable(root_enable),
        .scan_en(scan_en),
        .gated_clk(gated_clk)
    );

    // sequencer
    logic                   state_read;
    logic [6:0]             state_read_address;
    logic [63:0]            state_read_data;
    logic                   op_read;
    logic [6:0]             op_read_address;
    logic [63:0]            op_read_data;
    logic [3:0]             string_cold;
    logic                   operand_valid;
    pv_lane_pkg::lane_tag_t operand_tag;
    logic                   operand_cold;
    logic [1:0][62:0]       operand_op_word;
    logic [1:0][1:0]        operand_scale;
    logic                   state_write;
    logic [6:0]             state_write_address;
    logic [63:0]            state_write_data;
    logic [LANES-1:0]       lane_valid;
    logic [LANES-1:0]       lane_early_valid;
    pv_lane_pkg::lane_tag_t lane_tag;
    logic [4:0]             lane_early_issue;
    logic                   result_valid;
    logic [1:0]             result_string;
    logic [23:0]            result_current;
    logic [23:0]            result_conductance;

    pv_tile_seq u_seq (
        .clk(gated_clk),
        .rst_n(reset_n),
        .run_start(run_start),
        .busy(busy),
        .state_read(state_read),
        .state_read_address(state_read_address),
        .op_read(op_read),
        .op_read_address(op_read_address),
        .op_read_data(op_read_data[62:0]),
        .string_cold(string_cold),
        .operand_valid(operand_valid),
        .operand_tag(operand_tag),
        .operand_cold(operand_cold),
        .operand_op_word(operand_op_word),
        .operand_scale(operand_scale),
        .lane_done(lane_valid[0]),
        .lane_done_string(lane_tag.string_index),
        .lane_done_issue(lane_tag.issue),
        .state_write(state_write),
        .state_write_address(state_write_address),
        .result_valid(result_valid),
        .result_string(result_string)
    );

    // write-back register
    // The narrow forms round, so they take a stage of their own before the register file.
    logic        writeback;
    logic [6:0]  writeback_address;
    logic [63:0] writeback_data;

    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            writeback <= 1'b0;
        end else begin
            writeback <= state_write;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (state_write) begin
            writeback_address <= state_write_address;
            writeback_data <= state_write_data;
        end
    end

    // register files
    pv_rf_tile u_state_memory (
        .rst_n(reset_n),
        .scan_en(scan_en),
        .read_clk(gated_clk),
        .read(state_read),
        .read_address(state_read_address),
        .read_data(state_read_data),
        .write_clk(gated_clk),
        .write(writeback),
        .write_address(writeback_address),
        .write_data(writeback_data)
    );

    // The write side runs on the free clock, so the feeder can refresh a tile whose root gate is
    // closed, and its input registers are the op port registers.
    pv_rf_tile u_op_memory (
        .rst_n(reset_n),
        .scan_en(scan_en),
        .read_clk(gated_clk),
        .read(op_read),
        .read_address(op_read_address),
        .read_data(op_read_data),
        .write_clk(clk),
        .write(op_valid),
        .write_address(op_addr),
        .write_data(op_data)
    );

    // lanes
    logic [3:0][23:0]       string_current;
    logic [3:0][23:0]       string_change;
    logic [LANES-1:0][23:0] lane_vo;
    logic [LANES-1:0][23:0] lane_ro;
    logic [LANES-1:0][23:0] lane_vn;
    logic [LANES-1:0][23:0] lane_rn;
    logic [LANES-1:0][23:0] lane_id;
    logic [LANES-1:0]       lane_start_zero;
    logic [LANES-1:0]       lane_vn_over;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        // operand registers
        logic                   in_valid;
        pv_lane_pkg::lane_tag_t in_tag;
        logic [23:0]            v0;
        logic [23:0]            r0;
        logic [23:0]            i_cur;
        logic [23:0]            di;
        logic [23:0]            rs;
        logic [23:0]            gsh;
        logic [23:0]            vmax;
        logic [23:0]            scale;
        logic [23:0]            iph;
        logic [20:0]            b_op;
        logic [20:0]            c_op;
        logic [23:0]            v0_read;
        logic [23:0]            r0_read;
        logic [23:0]            iph_read;
        logic [23:0]            scale_read;
        pv_lane_pkg::lane_tag_t out_tag;
        pv_lane_pkg::lane_tag_t early_tag;

        pv_narrow_to_f24 #(.SIGNED(1'b1), .EXP_BITS(6), .FRAC_BITS(10)) u_widen_v0 (
            .a(state_read_data[32 * l +: 17]),
            .y(v0_read)
        );

        pv_narrow_to_f24 #(.SIGNED(1'b0), .EXP_BITS(6), .FRAC_BITS(9)) u_widen_r0 (
            .a(state_read_data[32 * l + 17 +: 15]),
            .y(r0_read)
        );

        pv_op_to_f24 u_widen_iph (
            .a(operand_op_word[l][20:0]),
            .y(iph_read)
        );

        always_comb begin
            case (operand_scale[l])
                2'd0: scale_read = cfg_scale[operand_tag.string_index][0];
                2'd1: scale_read = cfg_scale[operand_tag.string_index][1];
                default: scale_read = cfg_scale[operand_tag.string_index][2];
            endcase
        end

        always_ff @(posedge gated_clk) begin
            if (!reset_n) begin
                in_valid <= 1'b0;
            end else begin
                in_valid <= operand_valid;
            end
        end

        // a cold string starts from +0, +0 whatever the state memory returns
        always_ff @(posedge gated_clk) begin
            if (operand_valid) begin
                in_tag <= operand_tag;
                v0 <= operand_cold ? pv_arith_pkg::F24_ZERO : v0_read;
                r0 <= operand_cold ? pv_arith_pkg::F24_ZERO : r0_read;
                i_cur <= string_current[operand_tag.string_index];
                di <= string_change[operand_tag.string_index];
                rs <= cfg_rs[operand_tag.string_index];
                gsh <= cfg_gsh[operand_tag.string_index];
                vmax <= cfg_vmax[operand_tag.string_index];
                scale <= scale_read;
                iph <= iph_read;
                b_op <= operand_op_word[l][41:21];
                c_op <= operand_op_word[l][62:42];
            end
        end

        pv_lane u_lane (
            .clk(gated_clk),
            .rst_n(reset_n),
            .in_valid(in_valid),
            .in_tag(in_tag),
            .fresh(step_fresh),
            .v0(v0),
            .r0(r0),
            .i_cur(i_cur),
            .di(di),
            .rs(rs),
            .gsh(gsh),
            .vmax(vmax),
            .scale(scale),
            .iph(iph),
            .b_op(b_op),
            .c_op(c_op),
            .early_valid(lane_early_valid[l]),
            .early_tag(early_tag),
            .out_valid(lane_valid[l]),
            .out_tag(out_tag),
            .vo(lane_vo[l]),
            .ro(lane_ro[l]),
            .vn(lane_vn[l]),
            .rn(lane_rn[l]),
            .id(lane_id[l]),
            .out_start_zero(lane_start_zero[l]),
            .out_vn_over(lane_vn_over[l])
        );

        // state write-back in the narrow forms
        pv_f24_narrow #(.SIGNED(1'b1), .EXP_BITS(6), .FRAC_BITS(10)) u_narrow_vo (
            .a(lane_vo[l]),
            .y(state_write_data[32 * l +: 17])
        );

        pv_f24_narrow #(.SIGNED(1'b0), .EXP_BITS(6), .FRAC_BITS(9)) u_narrow_ro (
            .a(lane_ro[l]),
            .y(state_write_data[32 * l + 17 +: 15])
        );

        // the lanes run in lockstep, so lane 0 alone steps the string unit and the write-back
        if (l == 0) begin : g_lead
            logic unused_early;

            assign lane_tag = out_tag;
            assign lane_early_issue = early_tag.issue;
            assign unused_early = ^{early_tag.string_index, early_tag.iteration};
        end else begin : g_follow
            logic unused_control;

            assign unused_control = ^{lane_valid[l], out_tag, lane_early_valid[l], early_tag};
        end
    end

    logic unused_op_bit;

    assign unused_op_bit = op_read_data[63];

    // string unit
    pv_string_unit #(.LANES(LANES)) u_string_unit (
        .clk(gated_clk),
        .rst_n(reset_n),
        .early_valid(lane_early_valid[0]),
        .early_issue(lane_early_issue),
        .lane_valid(lane_valid[0]),
        .lane_tag(lane_tag),
        .lane_vo(lane_vo),
        .lane_ro(lane_ro),
        .lane_vn(lane_vn),
        .lane_rn(lane_rn),
        .lane_id(lane_id),
        .lane_start_zero(lane_start_zero),
        .lane_vn_over(lane_vn_over),
        .fresh(step_fresh),
        .step_vin(step_vin_q),
        .imax(imax),
        .dimax(dimax),
        .gceil(gceil),
        .string_enable(string_enable),
        .cold_start(cold_start),
        .i_cur(string_current),
        .di(string_change),
        .cold(string_cold),
        .res_valid(result_valid),
        .res_string(result_string),
        .res_current(result_current),
        .res_conductance(result_conductance)
    );

    // result port registers
    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            res_valid <= 1'b0;
        end else begin
            res_valid <= result_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (result_valid) begin
            res_string <= result_string;
            res_current <= result_current;
            res_conductance <= result_conductance;
        end
    end

endmodule
