module pv_cfg (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   transfer_request,
    input  logic                   load_grant,
    output logic                   core_ack,
    output logic                   core_load_request,
    output logic [3:0]             core_status,
    input  logic [7:0][10:0][23:0] held_type,
    input  logic [31:0][3:0]       held_string,
    input  logic [7:0]             held_inputs,
    input  logic [7:0][23:0]       held_global,

    input  logic                   step_valid,
    input  logic [2:0]             step_number,
    input  logic [9:0]             step_cycle,
    input  logic                   link_idle,
    output logic                   init_done,
    output logic                   apply_busy,
    output logic [7:0]             input_active,

    input  logic                   two_frames,
    input  logic                   frame_late,
    input  logic                   frame_error,
    output logic                   frame_flags_clear,
    output logic [23:0]            weight_step,

    output logic                   refresh_start,
    output logic [2:0]             refresh_input,
    output logic                   refresh_next,
    output logic [3:0][2:0]        refresh_types,
    input  logic                   refresh_busy,
    output logic [7:0][4:0][23:0]  applied_types,
    output logic [7:0][4:0][23:0]  next_types,
    output logic [3:0][23:0]       applied_temps,
    output logic [3:0][23:0]       next_temps,

    output logic [7:0]             tile_cfg_valid,
    output logic [39:0]            tile_cfg_addr,
    output logic [191:0]           tile_cfg_data
);

    import pv_feeder_pkg::*;

    // gap refresh decision
    localparam int REFRESH_DECISION = GAP_CYCLE - FEED_LATENCY - 1;

    // configuration writes from GAP_CYCLE on
    localparam int CFG_LATENCY = 5;
    localparam int CFG_WAIT = GAP_CYCLE - CFG_LATENCY - REFRESH_DECISION;
    localparam int SWEEP_SPACING = MODULES;

    // wait this long after raising the load request before trusting the grant; the
    // ring has then seen the request (three ring cycles at most), so a grant left
    // over from a request cut short by a core reset cannot open a read of the held
    // set while the ring could still change it
    localparam logic [5:0] GRANT_WAIT = 6'd63;

    if (CFG_WAIT < 1 || CFG_WAIT + 32 + CFG_LATENCY > SWEEP_SPACING) begin : g_timing_check
        $error("pv_cfg: configuration writes do not fit the refresh spacing");
    end

    // held set fields
    localparam int HELD_P0 = 6;
    localparam int GLOBAL_WSTEP = 3;
    localparam int GLOBAL_TDEF = 4;

    typedef enum logic [3:0] {
        S_IDLE,
        S_REQUEST,
        S_CAPTURE,
        S_DECIDE,
        S_CHECK,
        S_BY_INPUT,
        S_SWEEP,
        S_DRAIN,
        S_FINISH,
        S_ACK
    } state_t;

    function automatic logic [3:0][2:0] string_types(input logic [31:0][3:0] strings, input logic [2:0] u);
        logic [3:0][2:0] types;
        for (int k = 0; k < 4; k++) begin
            types[k] = strings[4 * u + k][3:1];
        end
        return types;
    endfunction

    // ring levels
    logic request_sync;
    logic grant_sync;

    pv_sync #(.WIDTH(2)) u_ring_sync (
        .clk(clk),
        .in_level({load_grant, transfer_request}),
        .out_level({grant_sync, request_sync})
    );

    // status levels to the ring
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_status <= 4'd0;
        end else begin
            core_status <= {two_frames, init_done, frame_error, frame_late};
        end
    end

    // next configuration
    logic             capture;
    logic [31:0][3:0] next_strings;
    logic [7:0]       next_inputs;
    logic [23:0]      next_wstep;

    always_ff @(posedge clk) begin
        if (capture) begin
            for (int t = 0; t < 8; t++) begin
                for (int p = 0; p < 5; p++) begin
                    next_types[t][p] <= held_type[t][HELD_P0 + p];
                end
            end
            for (int i = 0; i < 4; i++) begin
                next_temps[i] <= held_global[GLOBAL_TDEF + i];
            end
            next_wstep <= held_global[GLOBAL_WSTEP];
            next_strings <= held_string;
            next_inputs <= held_inputs;
        end
    end

    // applied configuration
    logic             finish;
    logic [31:0][3:0] applied_strings;

    always_ff @(posedge clk) begin
        if (finish) begin
            applied_types <= next_types;
            applied_temps <= next_temps;
            weight_step <= next_wstep;
        end
    end

    // transfer state
    state_t     state;
    logic       init_pending;
    logic       owe_ack;
    logic [5:0] grant_timer;
    logic       armed;
    logic [2:0] next_switch;
    logic [6:0] sweep_wait;
    logic [7:0] switched;
    logic [7:0] cold;
    logic [7:0] cold_next;
    logic       switch_now;
    logic       gap_refresh;
    logic       cfg_busy;

    assign capture = state == S_CAPTURE;
    assign finish = state == S_FINISH;

    // cold-start rule
    always_comb begin
        for (int u = 0; u < 8; u++) begin
            cold_next[u] = init_pending
                || (next_inputs[u] && !input_active[u])
                || next_strings[4 * u +: 4] != applied_strings[4 * u +: 4];
        end
    end

    // refresh schedule
    assign switch_now = (state == S_BY_INPUT && armed && step_cycle == 10'(REFRESH_DECISION))
        || (state == S_SWEEP && sweep_wait == 7'd0);
    assign gap_refresh = !switch_now && step_cycle == 10'(REFRESH_DECISION) && input_active[step_number];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= S_IDLE;
            core_load_request <= 1'b0;
            core_ack <= 1'b0;
            init_pending <= 1'b1;
            init_done <= 1'b0;
            apply_busy <= 1'b0;
            owe_ack <= 1'b0;
            grant_timer <= 6'd0;
            armed <= 1'b0;
            next_switch <= 3'd0;
            sweep_wait <= 7'd0;
            switched <= 8'd0;
            cold <= 8'd0;
            frame_flags_clear <= 1'b0;
        end else begin
            frame_flags_clear <= 1'b0;

            if (switch_now) begin
                switched[next_switch] <= 1'b1;
                next_switch <= next_switch + 3'd1;
            end

            case (state)
                S_IDLE: begin
                    if (init_pending || (request_sync && !grant_sync)) begin
                        core_load_request <= 1'b1;
                        grant_timer <= 6'd0;
                        state <= S_REQUEST;
                    end
                end

                S_REQUEST: begin
                    if (grant_timer != GRANT_WAIT) begin
                        grant_timer <= grant_timer + 6'd1;
                    end else if (grant_sync) begin
                        state <= S_CAPTURE;
                    end
                end

                // a commit still pending on the ring side is the set just read
                S_CAPTURE: begin
                    owe_ack <= request_sync;
                    state <= S_DECIDE;
                end

                S_DECIDE: begin
                    cold <= cold_next;
                    next_switch <= 3'd0;
                    armed <= 1'b0;
                    sweep_wait <= 7'd0;
                    if (init_pending) begin
                        state <= S_SWEEP;
                    end else if (link_idle) begin
                        apply_busy <= 1'b1;
                        state <= S_CHECK;
                    end else begin
                        state <= S_BY_INPUT;
                    end
                end

                // a request taken at the edge where apply_busy rose leaves link_idle low
                S_CHECK: begin
                    if (link_idle) begin
                        state <= S_SWEEP;
                    end else begin
                        apply_busy <= 1'b0;
                        state <= S_BY_INPUT;
                    end
                end

                S_BY_INPUT: begin
                    if (step_valid) begin
                        armed <= 1'b1;
                    end
                    if (switch_now && next_switch == 3'd7) begin
                        state <= S_DRAIN;
                    end else if (link_idle) begin
                        apply_busy <= 1'b1;
                        sweep_wait <= 7'd0;
                        state <= S_CHECK;
                    end
                end

                S_SWEEP: begin
                    if (sweep_wait == 7'd0) begin
                        sweep_wait <= 7'(SWEEP_SPACING - 1);
                        if (next_switch == 3'd7) begin
                            state <= S_DRAIN;
                        end
                    end else begin
                        sweep_wait <= sweep_wait - 7'd1;
                    end
                end

                S_DRAIN: begin
                    if (!refresh_start && !refresh_busy && !cfg_busy) begin
                        state <= S_FINISH;
                    end
                end

                S_FINISH: begin
                    switched <= 8'd0;
                    apply_busy <= 1'b0;
                    init_pending <= 1'b0;
                    init_done <= 1'b1;
                    frame_flags_clear <= 1'b1;
                    if (owe_ack) begin
                        core_ack <= 1'b1;
                        state <= S_ACK;
                    end else begin
                        core_load_request <= 1'b0;
                        state <= S_IDLE;
                    end
                end

                S_ACK: begin
                    if (!request_sync) begin
                        core_ack <= 1'b0;
                        core_load_request <= 1'b0;
                        state <= S_IDLE;
                    end
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // refresh command
    logic [2:0] refresh_choice;
    logic       refresh_choice_next;

    assign refresh_choice = switch_now ? next_switch : step_number;
    assign refresh_choice_next = switch_now || switched[step_number];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            refresh_start <= 1'b0;
        end else begin
            refresh_start <= switch_now || gap_refresh;
        end
    end

    always_ff @(posedge clk) begin
        if (switch_now || gap_refresh) begin
            refresh_input <= refresh_choice;
            refresh_next <= refresh_choice_next;
            refresh_types <= refresh_choice_next ? string_types(next_strings, refresh_choice)
                : string_types(applied_strings, refresh_choice);
        end
    end

    // tile configuration writes
    logic       cfg_waiting;
    logic [4:0] cfg_wait_count;
    logic       cfg_running;
    logic [4:0] cfg_index;
    logic [2:0] cfg_input;
    logic       cfg_last;

    assign cfg_last = cfg_running && cfg_index == 5'd31;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_waiting <= 1'b0;
            cfg_wait_count <= 5'd0;
            cfg_running <= 1'b0;
            cfg_index <= 5'd0;
        end else begin
            if (switch_now) begin
                cfg_waiting <= 1'b1;
                cfg_wait_count <= 5'(CFG_WAIT - 1);
            end else if (cfg_waiting) begin
                if (cfg_wait_count == 5'd0) begin
                    cfg_waiting <= 1'b0;
                    cfg_running <= 1'b1;
                    cfg_index <= 5'd0;
                end else begin
                    cfg_wait_count <= cfg_wait_count - 5'd1;
                end
            end
            if (cfg_running) begin
                cfg_index <= cfg_index + 5'd1;
                if (cfg_last) begin
                    cfg_running <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (switch_now) begin
            cfg_input <= next_switch;
        end
    end

    // applied enables of a switched input
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            applied_strings <= '0;
            input_active <= 8'd0;
        end else if (cfg_last) begin
            // each input's slice is written at a constant base, because a variable base becomes a
            // shift that Yosys prints as a partly out-of-range part-select, which Verilator misreads
            for (int u = 0; u < 8; u++) begin
                if (cfg_input == 3'(u)) begin
                    applied_strings[4 * u +: 4] <= next_strings[4 * u +: 4];
                end
            end
            input_active[cfg_input] <= next_inputs[cfg_input];
        end
    end

    // word select
    localparam logic [1:0] SOURCE_TYPE = 2'd0;
    localparam logic [1:0] SOURCE_GLOBAL = 2'd1;
    localparam logic [1:0] SOURCE_LOCAL = 2'd2;

    logic [1:0] string_index;
    logic [2:0] field;
    logic [3:0] string_word;
    logic [1:0] select_source;
    logic [2:0] select_field;
    logic [1:0] select_local;

    assign string_index = cfg_index[4:3];
    assign field = cfg_index[2:0];
    assign string_word = next_strings[4 * cfg_input + string_index];

    always_comb begin
        select_source = SOURCE_TYPE;
        select_field = field - 3'd1;
        select_local = 2'd0;
        if (field == 3'd0) begin
            select_source = SOURCE_LOCAL;
            select_local = {1'b0, string_word[0]};
        end else if (field == 3'd7) begin
            if (string_index == 2'd3) begin
                select_source = SOURCE_LOCAL;
                select_local = {cold[cfg_input], next_inputs[cfg_input]};
            end else begin
                select_source = SOURCE_GLOBAL;
                select_field = {1'b0, string_index};
            end
        end
    end

    logic       select_valid;
    logic [4:0] select_addr;
    logic [2:0] select_tile;
    logic [1:0] select_source_q;
    logic [2:0] select_type_q;
    logic [2:0] select_field_q;
    logic [1:0] select_local_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= cfg_running;
        end
    end

    always_ff @(posedge clk) begin
        if (cfg_running) begin
            select_addr <= cfg_index;
            select_tile <= cfg_input;
            select_source_q <= select_source;
            select_type_q <= string_word[3:1];
            select_field_q <= select_field;
            select_local_q <= select_local;
        end
    end

    // held set read, qualified by the granted load request
    logic [23:0] held_word;

    always_comb begin
        case (select_source_q)
            SOURCE_TYPE: held_word = held_type[select_type_q][select_field_q];
            SOURCE_GLOBAL: held_word = held_global[select_field_q];
            default: held_word = {22'd0, select_local_q};
        endcase
    end

    logic        write_valid;
    logic [4:0]  write_addr;
    logic [2:0]  write_tile;
    logic [23:0] write_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= select_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (select_valid) begin
            write_addr <= select_addr;
            write_tile <= select_tile;
            write_data <= held_word;
        end
    end

    logic band_busy;

    pv_band_bus #(
        .ADDR_WIDTH(5),
        .DATA_WIDTH(24)
    ) u_cfg_band (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(write_valid),
        .in_tile(write_tile),
        .in_addr(write_addr),
        .in_data(write_data),
        .busy(band_busy),
        .tile_valid(tile_cfg_valid),
        .tile_addr(tile_cfg_addr),
        .tile_data(tile_cfg_data)
    );

    assign cfg_busy = cfg_waiting || cfg_running || select_valid || write_valid || band_busy;

endmodule
