`timescale 1ps / 1ps

module pv_transfer_tb;

    localparam logic [3:0] NODE = 4'd3;
    localparam int CLK_PERIOD = 833;
    localparam int RG_PERIOD = 10007;
    localparam int CORE_RESET = 32;
    localparam int RING_RESET = 4;

    // ring clock periods of the phase sweeps, 103, 100 and 97 MHz
    localparam int SWEEP_PERIODS [3] = '{9709, 10007, 10309};

    logic clk = 1'b0;
    logic rg_clk = 1'b0;
    always #(CLK_PERIOD / 2) clk = ~clk;
    int rg_period = RG_PERIOD;
    always #(rg_period / 2) rg_clk = ~rg_clk;

    int errors = 0;
    int checks = 0;
    bit corrupt;

    task automatic check(input bit condition, input string what);
        checks++;
        if (!condition) begin
            errors++;
            if (errors < 30) begin
                $display("FAIL %s (time %0t)", what, $time);
            end
        end
    endtask

    // design
    logic        rst_n;
    logic        rg_rst_n;
    logic        rg_in_valid;
    logic [15:0] rg_in_data;
    logic        rg_out_valid;
    logic [15:0] rg_out_data;

    logic transfer_request;
    logic load_grant;
    logic core_ack;
    logic core_load_request;
    logic [4:0] core_status;

    logic [7:0]  held_address;
    logic [23:0] held_data;

    pv_ring #(.NODE_ID(NODE)) u_ring (
        .rg_clk(rg_clk),
        .rg_rst_n(rg_rst_n),
        .scan_en(1'b0),
        .rg_in_valid(rg_in_valid),
        .rg_in_data(rg_in_data),
        .rg_out_valid(rg_out_valid),
        .rg_out_data(rg_out_data),
        .transfer_request(transfer_request),
        .load_grant(load_grant),
        .core_ack(core_ack),
        .core_load_request(core_load_request),
        .core_status(core_status),
        .held_address(held_address),
        .held_data(held_data)
    );

    // the held set itself, for the checks
    logic [7:0][10:0][23:0] held_type;
    logic [31:0][3:0]       held_string;
    logic [7:0]             held_inputs;
    logic [7:0][23:0]       held_global;

    assign held_type = u_ring.held_type;
    assign held_string = u_ring.held_string;
    assign held_inputs = u_ring.held_inputs;
    assign held_global = u_ring.held_global;

    logic         lk_in_valid;
    logic         lk_in_ready;
    logic         lk_out_valid;
    logic         lk_out_ready;
    logic [383:0] lk_out_data;
    logic         init_done;
    logic         apply_busy;
    logic         step_valid;
    logic [2:0]   step_number;
    logic [9:0]   step_cycle;
    logic         link_idle;
    logic [191:0] step_vin;
    logic         frame_flags_clear;
    logic         step_late;
    logic         result_valid;

    pv_link u_link (
        .clk(clk),
        .rst_n(rst_n),
        .port_rst_n(rst_n),
        .lk_in_valid(lk_in_valid),
        .lk_in_ready(lk_in_ready),
        .lk_in_data(192'd0),
        .lk_out_valid(lk_out_valid),
        .lk_out_ready(lk_out_ready),
        .lk_out_data(lk_out_data),
        .init_done(init_done),
        .apply_busy(apply_busy),
        .step_valid(step_valid),
        .step_number(step_number),
        .step_cycle(step_cycle),
        .link_idle(link_idle),
        .step_vin(step_vin),
        .flags_clear(frame_flags_clear),
        .step_late(step_late),
        .result_valid(result_valid),
        .result_data(384'd0)
    );

    assign result_valid = step_cycle == 10'd570;

    logic [7:0]            input_active;
    logic [23:0]           weight_step;
    logic                  refresh_start;
    logic [2:0]            refresh_input;
    logic                  refresh_next;
    logic [3:0][2:0]       refresh_types;
    logic                  refresh_busy;
    logic                  type_read_valid;
    logic                  type_read_next;
    logic [2:0]            type_read_index;
    logic [4:0][23:0]      type_read_data;
    logic [3:0][23:0]      applied_temps;
    logic [3:0][23:0]      next_temps;
    logic [7:0]            tile_cfg_valid;
    logic [39:0]           tile_cfg_addr;
    logic [191:0]          tile_cfg_data;

    pv_cfg u_cfg (
        .clk(clk),
        .rst_n(rst_n),
        .transfer_request(transfer_request),
        .load_grant(load_grant),
        .core_ack(core_ack),
        .core_load_request(core_load_request),
        .core_status(core_status),
        .held_address(held_address),
        .held_data(held_data),
        .step_valid(step_valid),
        .step_number(step_number),
        .step_cycle(step_cycle),
        .link_idle(link_idle),
        .init_done(init_done),
        .apply_busy(apply_busy),
        .input_active(input_active),
        .two_frames(1'b0),
        .frame_late(1'b0),
        .frame_error(1'b0),
        .step_late(step_late),
        .frame_flags_clear(frame_flags_clear),
        .weight_step(weight_step),
        .refresh_start(refresh_start),
        .refresh_input(refresh_input),
        .refresh_next(refresh_next),
        .refresh_types(refresh_types),
        .refresh_busy(refresh_busy),
        .type_read_valid(type_read_valid),
        .type_read_next(type_read_next),
        .type_read_index(type_read_index),
        .type_read_data(type_read_data),
        .applied_temps(applied_temps),
        .next_temps(next_temps),
        .tile_cfg_valid(tile_cfg_valid),
        .tile_cfg_addr(tile_cfg_addr),
        .tile_cfg_data(tile_cfg_data)
    );

    logic         frame_read_valid;
    logic [2:0]   frame_read_input;
    logic         frame_read_slot;
    logic [5:0]   frame_read_word;
    logic [7:0]   tile_op_valid;
    logic [55:0]  tile_op_addr;
    logic [511:0] tile_op_data;

    pv_feeder u_feeder (
        .clk(clk),
        .rst_n(rst_n),
        .refresh_start(refresh_start),
        .refresh_input(refresh_input),
        .refresh_next(refresh_next),
        .refresh_types(refresh_types),
        .refresh_busy(refresh_busy),
        .type_read_valid(type_read_valid),
        .type_read_next(type_read_next),
        .type_read_index(type_read_index),
        .type_read_data(type_read_data),
        .applied_temps(applied_temps),
        .next_temps(next_temps),
        .frame_weight(24'd0),
        .two_frames(1'b0),
        .frame_read_valid(frame_read_valid),
        .frame_read_input(frame_read_input),
        .frame_read_slot(frame_read_slot),
        .frame_read_word(frame_read_word),
        .frame_read_data_valid(1'b0),
        .frame_read_data(64'd0),
        .tile_op_valid(tile_op_valid),
        .tile_op_addr(tile_op_addr),
        .tile_op_data(tile_op_data)
    );

    // tiles: configuration registers, reset by rst_n, and a count of operating-point words
    logic [23:0] tile_cfg [8][32];
    bit          tile_cold [8];
    int          op_words [8];

    always @(posedge clk) begin
        for (int u = 0; u < 8; u++) begin
            if (!rst_n) begin
                for (int a = 0; a < 32; a++) begin
                    tile_cfg[u][a] = 24'd0;
                end
                tile_cold[u] = 1'b0;
            end else if (tile_cfg_valid[u]) begin
                if (tile_cfg_addr[5 * u +: 5] == 5'd31) begin
                    tile_cold[u] = tile_cfg_data[24 * u + 1];
                end
                tile_cfg[u][tile_cfg_addr[5 * u +: 5]] = tile_cfg_data[24 * u +: 24];
            end
            if (tile_op_valid[u]) begin
                op_words[u]++;
            end
        end
    end

    // the held set as the core captured it
    logic [7:0][10:0][23:0] snap_type;
    logic [31:0][3:0]       snap_string;
    logic [7:0]             snap_inputs;
    logic [7:0][23:0]       snap_global;
    bit                     reading;
    int                     captures;
    int                     init_captures;
    int                     acks;
    bit                     ack_q;
    bit                     bad_hold;
    bit                     started;

    always @(posedge clk) begin
        if (u_cfg.capture) begin
            snap_type = held_type;
            snap_string = held_string;
            snap_inputs = held_inputs;
            snap_global = held_global;
            reading = 1'b1;
            captures++;
            if (u_cfg.init_pending) begin
                init_captures++;
            end
            for (int u = 0; u < 8; u++) begin
                op_words[u] = 0;
            end
        end else if (reading && !core_load_request) begin
            reading = 1'b0;
        end
        if (reading) begin
            bad_hold = held_type != snap_type || held_string != snap_string || held_inputs != snap_inputs
                || held_global != snap_global;
            check(!bad_hold, "held set changed while the core may read it");
        end

        // an acknowledgement always finds the request still up on the ring side
        if (core_ack && !ack_q && started) begin
            acks++;
            check(transfer_request === 1'b1, "acknowledgement without a pending request");
        end
        ack_q = core_ack;
    end

    // the ring drops a request either on the core's acknowledgement or, in a reset of both
    // sides, without one
    int completions;
    int drops;
    bit request_q;
    bit ack_sync_q;

    always @(posedge rg_clk) begin
        #1;
        if (started && request_q && !transfer_request) begin
            if (ack_sync_q) begin
                completions++;
            end else begin
                drops++;
            end
        end
        request_q = transfer_request;
        ack_sync_q = u_ring.ack_sync;
    end

    // the ring sees the core in reset (ready, load request and acknowledgement all low) only while rst_n is
    // low and in the three ring cycles that its synchronizers take to see the load request after it
    time core_reset_end;
    int  pattern_alarms;

    always @(posedge clk) begin
        if (!rst_n) begin
            core_reset_end = $time;
        end
    end

    always @(posedge rg_clk) begin
        if (started && rst_n && u_ring.core_in_reset && $time - core_reset_end > 4 * rg_period) begin
            pattern_alarms++;
            check(1'b0, "the ring sees the core in reset while rst_n has been high for four ring cycles");
        end
    end

    // operating-point and configuration words reach a tile only outside its lane work
    always @(posedge clk) begin
        if (started && rst_n && step_cycle < 10'(500) && ((|tile_op_valid) || (|tile_cfg_valid))) begin
            check(1'b0, $sformatf("tile write in step cycle %0d", step_cycle));
        end
    end

    // how long the link is held for an at-once transfer, and how long initialization takes
    int busy_cycles;
    int busy_longest;
    int init_cycles;
    int init_longest;
    bit init_ring_reset;

    always @(posedge clk) begin
        if (apply_busy) begin
            busy_cycles++;
        end else begin
            busy_longest = busy_cycles > busy_longest ? busy_cycles : busy_longest;
            busy_cycles = 0;
        end
        if (rst_n && !init_done) begin
            init_cycles++;
            init_ring_reset |= !rg_rst_n;
        end else begin
            if (!init_ring_reset) begin
                init_longest = init_cycles > init_longest ? init_cycles : init_longest;
            end
            init_cycles = 0;
            init_ring_reset = !rg_rst_n;
        end
    end

    // ring traffic, driven a little after each ring edge
    logic [23:0] write_model [1024];
    logic [23:0] version [1024];
    bit          ring_in_reset;

    function automatic int width_of(int address);
        if (address < 'h080) begin
            return (address % 16 < 11) ? 24 : 0;
        end
        if (address < 'h0A0) begin
            return 4;
        end
        if (address == 'h0A0) begin
            return 8;
        end
        if (address <= 'h0A8) begin
            return 24;
        end
        return 0;
    endfunction

    task automatic ring_word(input logic valid, input logic [15:0] word);
        rg_in_valid = valid;
        rg_in_data = word;
        @(posedge rg_clk);
        #100;
    endtask

    // a packet cut by a ring reset would leave its tail to be read as a header, so
    // resets wait for the gap between packets
    bit ring_busy;
    bit ring_hold;

    task automatic ring_write(input int address, input logic [23:0] data);
        wait (!ring_in_reset && !ring_hold);
        ring_busy = 1'b1;
        ring_word(1'b1, {NODE, 2'd1, 10'(address)});
        ring_word(1'b1, {8'd0, data[23:16]});
        ring_word(1'b1, data[15:0]);
        if (width_of(address) > 0) begin
            write_model[address] = data & ((24'h1 << width_of(address)) - 24'h1);
        end
        ring_busy = 1'b0;
        ring_word(1'b0, 16'd0);
    endtask

    task automatic ring_commit(output bit accepted);
        wait (!ring_in_reset && !ring_hold);
        ring_busy = 1'b1;
        ring_word(1'b1, {NODE, 2'd3, 10'd0});
        ring_word(1'b1, 16'd0);
        ring_word(1'b1, 16'd0);
        accepted = rg_out_valid && rg_out_data == 16'd1;
        ring_busy = 1'b0;
        ring_word(1'b0, 16'd0);
    endtask

    function automatic logic [23:0] random_value(int address);
        if (address >= 'h080 && address < 'h0A0) begin
            return 24'($urandom_range(0, 15));
        end
        return 24'($urandom());
    endfunction

    task automatic ring_random_writes(input int count);
        for (int i = 0; i < count; i++) begin
            int address;
            int pick;
            pick = $urandom_range(0, 9);
            if (pick < 3) begin
                address = 'h080 + $urandom_range(0, 31);
            end else if (pick < 4) begin
                address = 'h0A0;
            end else if (pick < 6) begin
                address = 'h0A1 + $urandom_range(0, 7);
            end else begin
                address = 16 * $urandom_range(0, 7) + $urandom_range(0, 10);
            end
            ring_write(address, random_value(address));
        end
    endtask

    // resets, each at least its specified length
    task automatic core_reset(input int cycles);
        @(posedge clk);
        #100;
        rst_n = 1'b0;
        repeat (cycles) @(posedge clk);
        #100;
        rst_n = 1'b1;
    endtask

    task automatic ring_quiet();
        ring_hold = 1'b1;
        @(posedge rg_clk);
        #100;
        while (ring_busy) begin
            @(posedge rg_clk);
            #100;
        end
    endtask

    task automatic ring_reset(input int cycles);
        rg_rst_n = 1'b0;
        ring_in_reset = 1'b1;
        repeat (cycles) @(posedge rg_clk);
        #100;
        rg_rst_n = 1'b1;
        ring_in_reset = 1'b0;
        ring_hold = 1'b0;
        for (int a = 0; a < 1024; a++) begin
            write_model[a] = 24'd0;
        end
    endtask

    task automatic both_reset(input int core_cycles, input int ring_cycles);
        ring_quiet();
        fork
            core_reset(core_cycles);
            ring_reset(ring_cycles);
        join
    endtask

    // settled: no transfer on either side for a while
    task automatic settle(input string when);
        int quiet;
        int waited;
        quiet = 0;
        waited = 0;
        while (quiet < 400 && waited < 40000) begin
            @(posedge clk);
            waited++;
            if (!u_ring.busy && init_done && !core_load_request && !core_ack && rst_n && rg_rst_n) begin
                quiet++;
            end else begin
                quiet = 0;
            end
        end
        check(quiet >= 400, $sformatf("engine settles after %s", when));
    endtask

    // the core's applied configuration and the tiles against one register set
    task automatic check_applied(input logic [23:0] set [1024], input string when);
        bit ok;
        ok = 1'b1;
        for (int t = 0; t < 8; t++) begin
            for (int p = 0; p < 5; p++) begin
                ok &= u_cfg.applied_types[t][p] == set[16 * t + 6 + p];
            end
        end
        for (int i = 0; i < 4; i++) begin
            ok &= applied_temps[i] == set['h0A5 + i];
        end
        ok &= weight_step == set['h0A4];
        ok &= input_active == set['h0A0][7:0];
        for (int s = 0; s < 32; s++) begin
            ok &= u_cfg.applied_strings[s] == set['h080 + s][3:0];
        end
        check(ok, $sformatf("applied configuration after %s", when));

        ok = 1'b1;
        for (int u = 0; u < 8; u++) begin
            for (int k = 0; k < 4; k++) begin
                logic [3:0] string_word;
                int         type_base;
                string_word = set['h080 + 4 * u + k][3:0];
                type_base = 16 * string_word[3:1];
                ok &= tile_cfg[u][8 * k] == {23'd0, string_word[0]};
                for (int f = 0; f < 6; f++) begin
                    ok &= tile_cfg[u][8 * k + 1 + f] == set[type_base + f];
                end
            end
            ok &= tile_cfg[u][7] == set['h0A1];
            ok &= tile_cfg[u][15] == set['h0A2];
            ok &= tile_cfg[u][23] == set['h0A3];
            ok &= tile_cfg[u][31][0] == set['h0A0][u];
            ok &= op_words[u] >= 80;
        end
        check(ok, $sformatf("tile configuration after %s", when));
    endtask

    task automatic check_snapshot(input logic [23:0] set [1024], input string when);
        bit ok;
        ok = 1'b1;
        for (int a = 0; a < 'h0A9; a++) begin
            if (width_of(a) > 0) begin
                logic [23:0] value;
                if (a < 'h080) begin
                    value = snap_type[a / 16][a % 16];
                end else if (a < 'h0A0) begin
                    value = {20'd0, snap_string[a - 'h080]};
                end else if (a == 'h0A0) begin
                    value = {16'd0, snap_inputs};
                end else begin
                    value = snap_global[a - 'h0A1];
                end
                ok &= value == set[a];
            end
        end
        check(ok, $sformatf("set read by the core after %s", when));
    endtask

    logic [23:0] zero_set [1024];
    logic [23:0] previous [1024];

    // cold starts: an input that comes on, or whose strings change
    task automatic check_cold(input logic [23:0] old_set [1024], input logic [23:0] new_set [1024], input string when);
        bit ok;
        ok = 1'b1;
        for (int u = 0; u < 8; u++) begin
            bit expect_cold;
            expect_cold = new_set['h0A0][u] && !old_set['h0A0][u];
            for (int k = 0; k < 4; k++) begin
                expect_cold |= new_set['h080 + 4 * u + k] != old_set['h080 + 4 * u + k];
            end
            ok &= tile_cold[u] == expect_cold;
        end
        check(ok, $sformatf("cold starts after %s", when));
    endtask

    // ring traffic while a transfer runs: writes, and commits that the node may refuse
    bit activity_stop;
    int accepted_commits;

    task automatic ring_activity();
        bit accepted;
        while (!activity_stop) begin
            repeat ($urandom_range(0, 40)) @(posedge rg_clk);
            #100;
            if (activity_stop) begin
                break;
            end
            ring_random_writes($urandom_range(1, 3));
            if ($urandom_range(0, 1) == 1) begin
                ring_commit(accepted);
                if (accepted) begin
                    accepted_commits++;
                    version = write_model;
                end
            end
        end
    endtask

    // a single step request somewhere around a transfer
    task automatic lone_request(input int delay);
        repeat (delay) @(posedge clk);
        #100;
        lk_in_valid = 1'b1;
        do begin
            @(negedge clk);
        end while (!lk_in_ready);
        @(posedge clk);
        #100;
        lk_in_valid = 1'b0;
    endtask

    // edges of the link around a held result, each sampled half a cycle after the edge
    int cycle;
    int end_edge;
    int take_edge;
    int rise_edge;
    int accept_edge;
    int ack_edge;
    bit watch;
    bit busy_before;
    bit ready_before;
    bit ack_before;
    bit end_with_clear;

    always @(posedge clk) begin
        cycle++;
    end

    always @(negedge clk) begin
        if (watch) begin
            if (busy_before && !apply_busy && end_edge < 0) begin
                end_edge = cycle;
                end_with_clear = frame_flags_clear;
            end
            if (core_ack && !ack_before && ack_edge < 0) begin
                ack_edge = cycle;
            end
            if (lk_in_ready && !ready_before && rise_edge < 0) begin
                rise_edge = cycle;
            end
            if (step_valid && accept_edge < 0) begin
                accept_edge = cycle;
            end
        end
        busy_before = apply_busy;
        ready_before = lk_in_ready;
        ack_before = core_ack;
    end

    // a commit while the last result is held: the link is idle, so the transfer applies at once,
    // and lk_in_ready comes back only when both the transfer has ended and the result is taken;
    // take: 0 during the transfer, 1 at the edge where it ends, 2 at least two edges after it
    task automatic held_result_case(input int take, input int after);
        bit    accepted;
        string name;
        int    expected;
        int    waited;

        name = $sformatf("result held, taken %s", take == 0 ? "during the transfer" :
            take == 1 ? "as the transfer ends" : $sformatf("%0d cycles after the transfer", after));
        previous = version;
        settle(name);

        // one step whose result stays held
        lk_out_ready = 1'b0;
        lone_request(0);
        waited = 0;
        while (!(lk_out_valid && link_idle) && waited < 3000) begin
            @(posedge clk);
            waited++;
        end
        #100;
        check(lk_out_valid && link_idle, $sformatf("result held with the link idle, %s", name));

        ring_random_writes($urandom_range(4, 10));
        end_edge = -1;
        take_edge = -1;
        rise_edge = -1;
        accept_edge = -1;
        ack_edge = -1;
        watch = 1'b1;
        ring_commit(accepted);
        check(accepted, $sformatf("commit accepted with %s", name));
        version = write_model;

        // a request is offered all along and waits
        lk_in_valid = 1'b1;
        waited = 0;
        while (!apply_busy && waited < 4000) begin
            @(negedge clk);
            waited++;
        end
        check(apply_busy === 1'b1, $sformatf("transfer applied at once with %s", name));

        case (take)
            0: begin
                repeat ($urandom_range(1, 300)) @(posedge clk);
                #100;
            end
            1: begin
                waited = 0;
                do begin
                    @(negedge clk);
                    waited++;
                end while (!u_cfg.finish && waited < 4000);
                #100;
            end
            default: begin
                waited = 0;
                while (end_edge < 0 && waited < 4000) begin
                    @(posedge clk);
                    #100;
                    waited++;
                end
                repeat (after - 2) @(posedge clk);
                #100;
            end
        endcase
        check(lk_out_valid === 1'b1, $sformatf("result still offered before it is taken, %s", name));
        lk_out_ready = 1'b1;
        take_edge = cycle + 1;

        waited = 0;
        while (accept_edge < 0 && waited < 3000) begin
            @(negedge clk);
            waited++;
        end
        lk_in_valid = 1'b0;
        watch = 1'b0;

        expected = take_edge > end_edge + 1 ? take_edge : end_edge + 1;
        check(end_edge >= 0 && end_with_clear, $sformatf("transfer ends with the flags cleared, %s", name));
        check(ack_edge == end_edge, $sformatf("acknowledged as the transfer ends, %s (end %0d, ack %0d)", name,
            end_edge, ack_edge));
        if (take == 0) begin
            check(take_edge < end_edge, $sformatf("result taken during the transfer, %s", name));
        end else if (take == 1) begin
            check(take_edge == end_edge, $sformatf("result taken at the transfer's end, %s", name));
        end else begin
            check(take_edge == end_edge + after, $sformatf("result taken after the transfer, %s", name));
        end
        check(rise_edge == expected, $sformatf("lk_in_ready rises at edge %0d, expected %0d, %s", rise_edge,
            expected, name));
        check(accept_edge == rise_edge + 1, $sformatf("waiting request accepted at the first ready edge, %s", name));
        $display("%s: transfer ends at edge %0d, result taken at %0d, lk_in_ready rises at %0d", name,
            end_edge - end_edge, take_edge - end_edge, rise_edge - end_edge);

        settle(name);
        check_snapshot(version, name);
        check_applied(version, name);
        check_cold(previous, version, name);
    endtask

    // one commit with a reset at an offset from its reply
    task automatic run_case(input int kind, input int offset, input bit traffic, input bit long_reset,
                           input int request_at);
        bit    accepted;
        int    captures_before;
        int    init_before;
        int    acks_before;
        int    completions_before;
        int    drops_before;
        bit    outstanding;
        string name;

        name = $sformatf("%s reset at %0d%s", kind == 0 ? "no" : kind == 1 ? "core" : kind == 2 ? "ring" : "both",
            offset, traffic ? " under traffic" : "");
        previous = version;
        outstanding = 1'b0;
        lk_in_valid = traffic;
        if (traffic) begin
            repeat (700) @(posedge clk);
        end
        ring_random_writes($urandom_range(4, 10));
        captures_before = captures;
        init_before = init_captures;
        acks_before = acks;
        completions_before = completions;
        drops_before = drops;
        ring_commit(accepted);
        check(accepted, $sformatf("commit accepted before %s", name));
        version = write_model;
        accepted_commits = 1;

        activity_stop = kind == 0;
        fork
            begin
                repeat (offset) @(posedge clk);
                case (kind)
                    1: core_reset(long_reset ? $urandom_range(CORE_RESET, 400) : CORE_RESET);
                    2: begin
                        ring_quiet();
                        outstanding = completions - completions_before < accepted_commits;
                        ring_reset(long_reset ? $urandom_range(RING_RESET, 30) : RING_RESET);
                    end
                    3: begin
                        both_reset(long_reset ? $urandom_range(CORE_RESET, 400) : CORE_RESET,
                                   long_reset ? $urandom_range(RING_RESET, 30) : RING_RESET);
                        version = zero_set;
                    end
                    default: ;
                endcase
                activity_stop = 1'b1;
            end
            ring_activity();
            if (request_at >= 0) begin
                lone_request(request_at);
            end else if (!traffic && $urandom_range(0, 1) == 1) begin
                lone_request($urandom_range(0, 1500));
            end
        join
        if (corrupt) begin
            version['h0A3] ^= 24'h1;
        end

        settle(name);
        lk_in_valid = 1'b0;
        settle(name);
        check_snapshot(version, name);
        check_applied(version, name);
        if (kind == 0) begin
            check_cold(previous, version, name);
        end
        if (kind == 2 && outstanding) begin
            check(held_type == snap_type && held_string == snap_string && held_inputs == snap_inputs
                && held_global == snap_global, $sformatf("held set kept through %s", name));
        end
        if (kind == 0 || kind == 2) begin
            check(captures - captures_before == accepted_commits, $sformatf("one capture a commit for %s", name));
            check(acks - acks_before == accepted_commits, $sformatf("one acknowledgement a commit for %s", name));
        end else begin
            check(init_captures == init_before + 1, $sformatf("one initial load for %s", name));
            check(captures - captures_before <= accepted_commits + 1, $sformatf("captures for %s", name));
        end
        if (kind == 3) begin
            check(completions - completions_before + drops - drops_before == accepted_commits,
                $sformatf("every request ends after %s", name));
        end else begin
            check(completions - completions_before == accepted_commits && drops == drops_before,
                $sformatf("every commit completed once after %s", name));
        end

        // nothing starts by itself
        captures_before = captures;
        repeat ($urandom_range(300, 2500)) @(posedge clk);
        check(captures == captures_before && !core_load_request, $sformatf("no transfer after %s", name));
    endtask

    // a status read and, with no idle cycle, a commit right behind it; the status word is the read's low word
    task automatic ring_status_commit(output logic [15:0] status, output bit accepted);
        wait (!ring_in_reset && !ring_hold);
        ring_busy = 1'b1;
        ring_word(1'b1, {NODE, 2'd2, 10'h200});
        ring_word(1'b1, 16'd0);
        ring_word(1'b1, 16'd0);
        status = rg_out_data;
        ring_word(1'b1, {NODE, 2'd3, 10'd0});
        ring_word(1'b1, 16'd0);
        ring_word(1'b1, 16'd0);
        accepted = rg_out_valid && rg_out_data == 16'd1;
        ring_busy = 1'b0;
    endtask

    task automatic ring_read(input int address, output logic [23:0] value);
        wait (!ring_in_reset && !ring_hold);
        ring_busy = 1'b1;
        ring_word(1'b1, {NODE, 2'd2, 10'(address)});
        ring_word(1'b1, 16'd0);
        value[23:16] = rg_out_data[7:0];
        ring_word(1'b1, 16'd0);
        value[15:0] = rg_out_data;
        ring_busy = 1'b0;
        ring_word(1'b0, 16'd0);
    endtask

    // the held set in the ring against a register set
    function automatic bit held_is(input logic [23:0] set [1024]);
        bit ok;
        ok = held_inputs == set['h0A0][7:0];
        for (int a = 0; a < 'h0A9; a++) begin
            if (width_of(a) > 0 && a < 'h080) begin
                ok &= held_type[a / 16][a % 16] == set[a];
            end else if (width_of(a) > 0 && a < 'h0A0) begin
                ok &= held_string[a - 'h080] == set[a][3:0];
            end else if (width_of(a) > 0 && a > 'h0A0) begin
                ok &= held_global[a - 'h0A1] == set[a];
            end
        end
        return ok;
    endfunction

    // A commit is accepted and applied, at once or input by input. The host then polls with a status read and
    // a commit right behind it, from delay ring cycles after the commit, until a read shows pending clear and
    // ready: that commit must be accepted, copy the write set into the held set and set pending.
    int poll_refusals;

    task automatic status_poll_case(input bit by_input, input int delay);
        bit          accepted;
        bit          clear;
        logic [15:0] status;
        logic [23:0] value;
        int          pairs;
        string       name;

        if (by_input) begin
            name = $sformatf("status poll after a transfer input by input, delay %0d", delay);
        end else begin
            name = $sformatf("status poll after a transfer at once, delay %0d", delay);
        end
        lk_in_valid = by_input;
        if (by_input) begin
            repeat (700) @(posedge clk);
        end else begin
            wait (link_idle);
        end
        ring_random_writes($urandom_range(4, 10));
        ring_commit(accepted);
        check(accepted, $sformatf("first commit accepted, %s", name));
        version = write_model;
        repeat (delay) ring_word(1'b0, 16'd0);
        ring_random_writes($urandom_range(1, 3));

        pairs = 0;
        do begin
            ring_status_commit(status, accepted);
            pairs++;
            clear = !status[0] && status[4];
            if (clear && !accepted) begin
                poll_refusals++;
                check(1'b0, $sformatf("commit refused right after a status read %h that shows pending clear, %s",
                    status, name));
            end
        end while (!accepted && !clear && pairs < 3000);
        check(accepted, $sformatf("a polled commit accepted within %0d pairs, %s", pairs, name));
        if (accepted) begin
            check(held_is(write_model), $sformatf("held set copied by the polled commit, %s", name));
            version = write_model;
        end
        ring_read('h200, value);
        check(value[0] == accepted, $sformatf("status %h after the polled commit, %s", value, name));

        lk_in_valid = 1'b0;
        settle(name);
        check_snapshot(version, name);
        check_applied(version, name);
    endtask

    // Every input enabled and committed, then rst_n alone from offset clk cycles after a ring edge, and
    // rg_rst_n alone from 200 cycles after rst_n rises, while the initialization runs after its read of the held
    // set, until three ring cycles after lk_in_ready rises. The held set must be kept at every offset.
    int init_reset_kept;
    int init_reset_runs;

    task automatic init_ring_reset_case(input int offset);
        bit          accepted;
        logic [23:0] value;
        string       name;

        name = $sformatf("ring reset across the end of an initialization, rst_n %0d clk cycles after a ring edge, %s",
            offset, $sformatf("ring period %0d ps", rg_period));
        lk_in_valid = 1'b0;
        ring_random_writes($urandom_range(4, 10));
        ring_write('h0A0, 24'hFF);
        ring_commit(accepted);
        check(accepted, $sformatf("commit accepted before %s", name));
        version = write_model;
        settle(name);

        @(posedge rg_clk);
        repeat (offset) @(posedge clk);
        core_reset(CORE_RESET);
        repeat (200) @(posedge clk);
        check(core_load_request && !lk_in_ready, $sformatf("initialization running at the ring reset, %s", name));
        rg_rst_n = 1'b0;
        ring_in_reset = 1'b1;
        wait (lk_in_ready);
        repeat (3) @(posedge rg_clk);
        #100;
        rg_rst_n = 1'b1;
        ring_in_reset = 1'b0;
        for (int a = 0; a < 1024; a++) begin
            write_model[a] = 24'd0;
        end

        ring_read('h1A0, value);
        init_reset_runs++;
        if (value == 24'hFF && held_is(version)) begin
            init_reset_kept++;
        end
        check(value == 24'hFF, $sformatf("held input enables %h, expected ff, after %s", value, name));
        check(held_is(version), $sformatf("held set kept through %s", name));
        settle(name);
        check_applied(version, name);
    endtask

    initial begin
        int step;
        corrupt = $test$plusargs("corrupt");
        for (int a = 0; a < 1024; a++) begin
            write_model[a] = 24'd0;
            zero_set[a] = 24'd0;
            version[a] = 24'd0;
        end
        rst_n = 1'b1;
        rg_rst_n = 1'b1;
        rg_in_valid = 1'b0;
        rg_in_data = 16'd0;
        lk_in_valid = 1'b0;
        lk_out_ready = 1'b1;

        // both resets at their minimum lengths, from whatever state the flops hold
        #3000;
        fork
            core_reset(CORE_RESET);
            ring_reset(RING_RESET);
        join
        started = 1'b1;
        settle("power-up");
        check_snapshot(zero_set, "power-up");
        check_applied(zero_set, "power-up");

        // commits without resets, at once and input by input
        for (int i = 0; i < 4; i++) begin
            run_case(0, 0, i[0], 1'b0, -1);
        end

        // commits while the last result is held
        held_result_case(0, 0);
        held_result_case(1, 0);
        held_result_case(2, 721);
        held_result_case(2, $urandom_range(2, 40));
        if ($test$plusargs("held_only")) begin
            $display("%0d checks, %0d errors", checks, errors);
            if (errors == 0) begin
                $display("PASS");
            end else begin
                $display("FAIL");
            end
            $finish;
        end

        // a status read with a commit right behind it across the clear of pending, for both kinds of
        // transfer and from each ring cycle of the read and commit pair, at three ring clock periods
        for (int p = 0; p < 3; p++) begin
            rg_period = SWEEP_PERIODS[p];
            for (int i = 0; i < 12; i++) begin
                status_poll_case(i[0], i / 2);
            end
        end

        // a ring reset across the end of an initialization, rst_n moved by one clk cycle against the ring's
        // edges over two ring periods, at three ring clock periods
        for (int p = 0; p < 3; p++) begin
            rg_period = SWEEP_PERIODS[p];
            for (int offset = 0; offset < 26; offset++) begin
                init_ring_reset_case(offset);
            end
        end
        rg_period = RG_PERIOD;

        // a step request at every offset from a commit made while the link was idle
        for (int offset = 0; offset < 400; offset++) begin
            run_case(0, 0, 1'b0, 1'b0, offset);
        end

        // a reset at every offset of an at-once transfer, then of one that goes input by input
        step = $test$plusargs("quick") ? 37 : 1;
        for (int kind = 1; kind <= 3; kind++) begin
            for (int offset = 0; offset < 1100; offset += step) begin
                run_case(kind, offset, 1'b0, offset % 7 == 3, -1);
            end
            for (int offset = 0; offset < 6000; offset += 11 * step) begin
                run_case(kind, offset, 1'b1, offset % 5 == 2, -1);
            end
        end

        $display("status poll: %0d commits refused after a read that showed pending clear", poll_refusals);
        $display("ring reset across the end of an initialization: held set cleared in %0d of %0d runs",
            init_reset_runs - init_reset_kept, init_reset_runs);
        $display("ring saw the core in reset outside a core reset %0d times", pattern_alarms);
        $display("longest at-once hold of the link: %0d cycles", busy_longest);
        $display("longest initialization with the ring out of reset: %0d cycles", init_longest);
        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
