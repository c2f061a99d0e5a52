module pv_cfg (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   transfer_request,
    input  logic                   load_grant,
    output logic                   core_ack,
    output logic                   core_load_request,
    output logic [4:0]             core_status,
    output logic [7:0]             held_address,
    input  logic [23:0]            held_data,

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
    input  logic                   step_late,
    output logic                   frame_flags_clear,
    output logic [23:0]            weight_step,

    output logic                   refresh_start,
    output logic [2:0]             refresh_input,
    output logic                   refresh_next,
    output logic [3:0][2:0]        refresh_types,
    input  logic                   refresh_busy,
    input  logic                   type_read_valid,
    input  logic                   type_read_next,
    input  logic [2:0]             type_read_index,
    output logic [4:0][23:0]       type_read_data,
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

    // held set addresses
    localparam logic [7:0] HELD_P0 = 8'h06;
    localparam logic [7:0] HELD_C1 = 8'h0A;
    localparam logic [7:0] HELD_STRING = 8'h80;
    localparam logic [7:0] HELD_INPUTS = 8'hA0;
    localparam logic [7:0] HELD_IMAX = 8'hA1;
    localparam logic [7:0] HELD_WSTEP = 8'hA4;
    localparam logic [7:0] HELD_TDEF = 8'hA5;
    localparam logic [7:0] HELD_TREF = 8'hA8;

    // words of a held set load
    localparam int LOAD_CYCLES = 8 * 5 + 32 + 1 + 5;

    if (LOAD_CYCLES + 2 >= REFRESH_DECISION) begin : g_load_check
        $error("pv_cfg: the held set load does not end before the first switch of a transfer by input");
    end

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
    // ready_shown follows the ready level three cycles later. The load request waits for it, so that ready
    // reaches the ring's synchronizer before the load request falls even when the crossing constraint lets
    // the two paths differ by a whole clk cycle.
    logic [2:0] ready_shown;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_status <= 5'd0;
            ready_shown <= 3'd0;
        end else begin
            core_status <= {step_late, two_frames, init_done, frame_error, frame_late};
            ready_shown <= {ready_shown[1:0], core_status[2]};
        end
    end

    // held set load
    // each word is caught in write_data and stored a cycle later, so the read path
    // through the ring ends on a single register
    logic        capture;
    logic        loading;
    logic        load_last;
    logic [7:0]  load_next;
    logic        store_valid;
    logic        store_last;
    logic [7:0]  store_address;
    logic        load_busy;
    logic [7:0]  select_address;
    logic        cfg_running;
    logic [23:0] write_data;

    assign load_last = loading && held_address == HELD_TREF;
    assign store_last = store_valid && store_address == HELD_TREF;
    assign load_busy = loading || store_valid;

    always_comb begin
        if (!held_address[7] && held_address[3:0] == HELD_C1[3:0]) begin
            load_next = held_address[6:4] == 3'd7 ? HELD_STRING : held_address + 8'd12;
        end else if (held_address == HELD_INPUTS) begin
            load_next = HELD_WSTEP;
        end else begin
            load_next = held_address + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            loading <= 1'b0;
            store_valid <= 1'b0;
        end else begin
            store_valid <= loading;
            if (capture) begin
                loading <= 1'b1;
            end else if (load_last) begin
                loading <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (loading) begin
            store_address <= held_address;
        end
    end

    always_ff @(posedge clk) begin
        if (capture) begin
            held_address <= HELD_P0;
        end else if (loading) begin
            held_address <= load_next;
        end else if (cfg_running) begin
            held_address <= select_address;
        end
    end

    // next configuration
    logic [7:0][4:0][23:0] next_types;
    logic [31:0][3:0]      next_strings;
    logic [7:0]            next_inputs;
    logic [23:0]           next_wstep;

    always_ff @(posedge clk) begin
        for (int t = 0; t < 8; t++) begin
            for (int p = 0; p < 5; p++) begin
                if (store_valid && store_address == 8'(16 * t) + HELD_P0 + 8'(p)) begin
                    next_types[t][p] <= write_data;
                end
            end
        end
        for (int s = 0; s < 32; s++) begin
            if (store_valid && store_address == HELD_STRING + 8'(s)) begin
                next_strings[s] <= write_data[3:0];
            end
        end
        if (store_valid && store_address == HELD_INPUTS) begin
            next_inputs <= write_data[7:0];
        end
        if (store_valid && store_address == HELD_WSTEP) begin
            next_wstep <= write_data;
        end
        for (int i = 0; i < 4; i++) begin
            if (store_valid && store_address == HELD_TDEF + 8'(i)) begin
                next_temps[i] <= write_data;
            end
        end
    end

    // applied configuration
    logic                  finish;
    logic [7:0][4:0][23:0] applied_types;
    logic [31:0][3:0]      applied_strings;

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
        || (state == S_SWEEP && !load_busy && sweep_wait == 7'd0);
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

            // no input switches while the held set loads, so this still compares with
            // the configuration applied before the transfer
            if (store_last) begin
                cold <= cold_next;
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

                // the first switch waits for the end of the held set load
                S_SWEEP: begin
                    if (sweep_wait != 7'd0) begin
                        sweep_wait <= sweep_wait - 7'd1;
                    end else if (!load_busy) begin
                        sweep_wait <= 7'(SWEEP_SPACING - 1);
                        if (next_switch == 3'd7) begin
                            state <= S_DRAIN;
                        end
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
                    core_ack <= owe_ack;
                    state <= S_ACK;
                end

                // the load request falls only after the ready level has risen, so the ring never
                // sees ready, the load request and the acknowledgement all low outside a reset
                S_ACK: begin
                    if (!request_sync && ready_shown[2]) begin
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

    // type parameters for the feeder
    always_ff @(posedge clk) begin
        if (type_read_valid) begin
            type_read_data <= type_read_next ? next_types[type_read_index] : applied_types[type_read_index];
        end
    end

    // tile configuration writes
    logic       cfg_waiting;
    logic [4:0] cfg_wait_count;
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

    // rs to vmax of the string's type, or imax to gceil
    assign select_address = select_source == SOURCE_GLOBAL ? HELD_IMAX + {5'd0, select_field}
        : {1'b0, string_word[3:1], 1'b0, select_field};

    logic       select_valid;
    logic       select_local_source;
    logic [4:0] select_addr;
    logic [2:0] select_tile;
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
            select_local_source <= select_source == SOURCE_LOCAL;
            select_local_q <= select_local;
        end
    end

    // held set read, qualified by the granted load request
    logic [23:0] held_word;

    assign held_word = select_valid && select_local_source ? {22'd0, select_local_q} : held_data;

    logic        write_valid;
    logic [4:0]  write_addr;
    logic [2:0]  write_tile;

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
        end
        if (select_valid || loading) begin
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
