`timescale 1ns / 1ps

module pv_top_path_tb;

    import pv_arith_pkg::*;

    localparam int STEPS = 8;
    localparam int FIRST_RESULT = 458;
    localparam int LATENCY_LIMIT = 590;

    logic clk = 1'b0;
    always #0.5 clk = ~clk;

    int cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    int errors = 0;
    int checks = 0;

    // vectors from the runner
    // every file ends in a marker word of all ones
    logic [7:0]  vec_active [STEPS + 1];
    logic [23:0] vec_vin [STEPS * 8 + 1];
    logic [23:0] vec_current [STEPS * 32 + 1];
    logic [23:0] vec_conductance [STEPS * 32 + 1];
    logic [23:0] vec_expect [STEPS * 16 + 1];

    // stimulus
    logic         rst_n;
    logic         init_done;
    logic         apply_busy;
    logic [7:0]   input_active;
    logic [23:0]  weight_step;
    logic         flags_clear;
    logic         lk_in_valid;
    logic [191:0] lk_in_data;
    logic         lk_out_ready;
    logic         fs_tvalid;
    logic [63:0]  fs_tdata;
    logic         fs_tlast;
    logic         read_valid;
    logic [2:0]   read_input;
    logic         read_slot;
    logic [5:0]   read_word;

    // design under test, wired as in the top
    logic         core_rst_n;
    logic         lk_in_ready;
    logic         lk_out_valid;
    logic [383:0] lk_out_data;
    logic         fs_tready;
    logic         step_valid;
    logic [2:0]   step_number;
    logic [9:0]   step_cycle;
    logic         link_idle;
    logic [191:0] step_vin;
    logic         centre_valid;
    logic [7:0]   centre_active;
    logic [7:0]   tile_step_valid;
    logic [7:0]   tile_step_active;
    logic [191:0] tile_step_vin;
    logic [7:0]   res_valid;
    logic [15:0]  res_string;
    logic [191:0] res_current;
    logic [191:0] res_conductance;
    logic [7:0]   band_valid;
    logic [7:0]   band_last;
    logic [191:0] band_current;
    logic [191:0] band_conductance;
    logic         result_valid;
    logic [383:0] result_data;
    logic [23:0]  weight;
    logic         two_frames;
    logic         frame_late;
    logic         frame_error;
    logic         read_data_valid;
    logic [63:0]  read_data;

    always_ff @(posedge clk) core_rst_n <= rst_n;

    pv_link u_link (
        .clk(clk),
        .rst_n(core_rst_n),
        .port_rst_n(rst_n),
        .lk_in_valid(lk_in_valid),
        .lk_in_ready(lk_in_ready),
        .lk_in_data(lk_in_data),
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
        .flags_clear(1'b0),
        .step_late(),
        .result_valid(result_valid),
        .result_data(result_data)
    );

    pv_bcast u_bcast (
        .clk(clk),
        .rst_n(core_rst_n),
        .step_valid(step_valid),
        .step_vin(step_vin),
        .input_active(input_active),
        .centre_valid(centre_valid),
        .centre_active(centre_active),
        .tile_step_valid(tile_step_valid),
        .tile_step_active(tile_step_active),
        .tile_step_vin(tile_step_vin)
    );

    logic [23:0] tile_current [8][4];
    logic [23:0] tile_conductance [8][4];
    logic [23:0] seen_vin [8];
    int          steps_seen [8];
    int          step_index;

    for (genvar t = 0; t < 8; t++) begin : g_tile
        pv_tile_standin #(.FIRST_RESULT(FIRST_RESULT)) u_tile (
            .clk(clk),
            .rst_n(core_rst_n),
            .step_valid(tile_step_valid[t]),
            .step_active(tile_step_active[t]),
            .step_vin(tile_step_vin[24 * t +: 24]),
            .current_value(tile_current[t]),
            .conductance_value(tile_conductance[t]),
            .res_valid(res_valid[t]),
            .res_string(res_string[2 * t +: 2]),
            .res_current(res_current[24 * t +: 24]),
            .res_conductance(res_conductance[24 * t +: 24]),
            .seen_vin(seen_vin[t]),
            .steps_seen(steps_seen[t])
        );
    end

    pv_result_band u_result_band (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(1'b0),
        .res_valid(res_valid),
        .res_string(res_string),
        .res_current(res_current),
        .res_conductance(res_conductance),
        .band_valid(band_valid),
        .band_last(band_last),
        .band_current(band_current),
        .band_conductance(band_conductance)
    );

    pv_norton u_norton (
        .clk(clk),
        .rst_n(core_rst_n),
        .step_valid(centre_valid),
        .step_active(centre_active),
        .band_valid(band_valid),
        .band_last(band_last),
        .band_current(band_current),
        .band_conductance(band_conductance),
        .result_valid(result_valid),
        .result_data(result_data)
    );

    pv_frame_store u_frame_store (
        .clk(clk),
        .rst_n(core_rst_n),
        .port_rst_n(rst_n),
        .scan_en(1'b0),
        .fs_tvalid(fs_tvalid),
        .fs_tready(fs_tready),
        .fs_tdata(fs_tdata),
        .fs_tlast(fs_tlast),
        .init_done(init_done),
        .step_valid(step_valid),
        .weight_step(weight_step),
        .flags_clear(flags_clear),
        .weight(weight),
        .two_frames(two_frames),
        .frame_late(frame_late),
        .frame_error(frame_error),
        .read_valid(read_valid),
        .read_input(read_input),
        .read_slot(read_slot),
        .read_word(read_word),
        .read_data_valid(read_data_valid),
        .read_data(read_data)
    );

    task automatic fail(input string what);
        errors++;
        if (errors <= 20) begin
            $display("FAIL cycle %0d: %s", cycle, what);
        end
    endtask

    task automatic check(input logic ok, input string what);
        checks++;
        if (!ok) begin
            fail(what);
        end
    endtask

    // stand-in tiles take the values of the step they are on
    always_comb begin
        for (int t = 0; t < 8; t++) begin
            for (int k = 0; k < 4; k++) begin
                tile_current[t][k] = vec_current[(step_index % STEPS) * 32 + 4 * t + k];
                tile_conductance[t][k] = vec_conductance[(step_index % STEPS) * 32 + 4 * t + k];
            end
        end
    end

    // port rules during reset
    // fs_tready is masked by a register of rst_n, so it may still be high up to the first edge of a reset
    logic reset_seen = 1'b0;

    always @(posedge clk) begin
        reset_seen <= rst_n === 1'b0;
        if (rst_n === 1'b0) begin
            check(!lk_in_ready && !lk_out_valid && (!fs_tready || !reset_seen), "a handshake is open during reset");
        end
    end

    // link monitor
    int           accept_cycle = -1;
    int           accepts = 0;
    int           results = 0;
    logic         in_flight = 1'b0;
    int           taken_cycle = 0;
    int           valid_rise = 0;
    logic         valid_last = 1'b0;
    logic         latency_open = 1'b0;
    int           latency_max = 0;
    int           overhead_max = 0;
    int           last_string_cycle = 0;
    logic [383:0] expect_result;
    logic [383:0] held_data;
    logic         held = 1'b0;
    int           accepted_step = 0;

    always @(posedge clk) begin
        if (rst_n === 1'b1) begin
            for (int t = 0; t < 8; t++) begin
                if (res_valid[t] && res_string[2 * t +: 2] == 2'd3) begin
                    last_string_cycle = cycle - 1;
                end
            end

            if (lk_in_valid && !valid_last) begin
                valid_rise = cycle;
            end
            valid_last = lk_in_valid;

            // the earliest edge the ready rule allows, given when the request came and the result went
            if (lk_in_valid && lk_in_ready) begin
                int earliest;
                check(!in_flight, "request accepted with a step in flight");
                if (accept_cycle >= 0) begin
                    earliest = accept_cycle + 600;
                    if (taken_cycle + 1 > earliest) begin
                        earliest = taken_cycle + 1;
                    end
                    if (valid_rise > earliest) begin
                        earliest = valid_rise;
                    end
                    check(cycle == earliest, $sformatf("request accepted %0d cycles after the last, expected %0d",
                        cycle - accept_cycle, earliest - accept_cycle));
                end
                accept_cycle = cycle;
                accepts++;
                in_flight = 1'b1;
                latency_open = 1'b1;
            end

            if (lk_out_valid && latency_open) begin
                latency_open = 1'b0;
                if (cycle - accept_cycle > latency_max) begin
                    latency_max = cycle - accept_cycle;
                end
                if (cycle - last_string_cycle < 100 && cycle - accept_cycle > 100) begin
                    $display("step %0d: latency %0d, last string result to valid %0d", accepted_step - 1,
                        cycle - accept_cycle, cycle - last_string_cycle);
                    if (cycle - last_string_cycle > overhead_max) begin
                        overhead_max = cycle - last_string_cycle;
                    end
                end
                check(cycle - accept_cycle <= LATENCY_LIMIT, $sformatf("latency %0d", cycle - accept_cycle));
            end

            if (held) begin
                check(lk_out_valid && lk_out_data == held_data, "result changed while stalled");
            end
            held = lk_out_valid && !lk_out_ready;
            held_data = lk_out_data;

            if (lk_out_valid && lk_out_ready) begin
                check(in_flight, "result without a request");
                in_flight = 1'b0;
                taken_cycle = cycle;
                results++;
                for (int t = 0; t < 16; t++) begin
                    check(lk_out_data[24 * t +: 24] == expect_result[24 * t +: 24],
                        $sformatf("step %0d word %0d: %06h, expected %06h", accepted_step, t,
                            lk_out_data[24 * t +: 24], expect_result[24 * t +: 24]));
                end
            end
        end else begin
            in_flight = 1'b0;
            latency_open = 1'b0;
            held = 1'b0;
            accept_cycle = -1;
        end
    end

    // result stalls
    int stall_left = 0;

    always @(negedge clk) begin
        if (stall_left > 0) begin
            stall_left--;
        end
        lk_out_ready = stall_left == 0;
    end

    task automatic request(input logic [191:0] vin, input logic [383:0] expected, input int stall);
        @(negedge clk);
        lk_in_valid = 1'b1;
        lk_in_data = vin;
        do begin
            @(posedge clk);
        end while (!(lk_in_ready && lk_in_valid));
        expect_result = expected;
        @(negedge clk);
        lk_in_valid = 1'b0;
        lk_in_data = '0;
        check(step_valid && step_cycle == 10'd0 && step_number == 3'(accepted_step),
            $sformatf("step %0d strobe, cycle %0d, number %0d", accepted_step, step_cycle, step_number));
        accepted_step++;
        if (stall > 0) begin
            wait (lk_out_valid);
            @(negedge clk);
            stall_left = stall;
        end
    endtask

    task automatic wait_result();
        wait (!in_flight);
        @(negedge clk);
    endtask

    task automatic vector_step(input int s, input int stall);
        logic [191:0] vin;
        logic [383:0] expected;
        for (int t = 0; t < 8; t++) begin
            vin[24 * t +: 24] = vec_vin[8 * s + t];
        end
        for (int w = 0; w < 16; w++) begin
            expected[24 * w +: 24] = vec_expect[16 * s + w];
        end
        wait_result();
        input_active = vec_active[s];
        step_index = s;
        request(vin, expected, stall);
        repeat (8) @(negedge clk);
        for (int t = 0; t < 8; t++) begin
            check(seen_vin[t] == vin[24 * t +: 24], $sformatf("tile %0d got vin %06h", t, seen_vin[t]));
        end
    endtask

    task automatic quiet_step();
        input_active = 8'd0;
        request({8{24'h3F8000}}, '0, 0);
    endtask

    // frames
    logic [63:0] frames [8][320];
    int          prev_frame = -1;
    int          cur_frame = -1;
    int          stream_beat = 0;
    int          stream_stalls = 0;

    task automatic stream(input int id, input int beats, input int last_at);
        for (int i = 0; i < beats;) begin
            @(negedge clk);
            fs_tvalid = 1'b1;
            fs_tdata = {$urandom, $urandom};
            fs_tlast = i == last_at;
            if (id >= 0 && i < 320) begin
                frames[id][i] = fs_tdata;
            end
            stream_beat = i;
            do begin
                @(posedge clk);
                if (!fs_tready) begin
                    stream_stalls++;
                end
            end while (!fs_tready);
            i++;
        end
        @(negedge clk);
        fs_tvalid = 1'b0;
        fs_tlast = 1'b0;
    endtask

    // feeder reads, checked three cycles later
    logic [63:0] read_expect [$];
    int          read_issue [$];
    int          reads_done = 0;

    always @(posedge clk) begin
        if (read_valid && rst_n === 1'b1) begin
            read_issue.push_back(cycle);
            read_expect.push_back(frames[read_slot ? cur_frame : prev_frame][40 * read_input + read_word]);
        end
        if (read_data_valid) begin
            if (read_issue.size() == 0) begin
                fail("read data without a read");
            end else begin
                check(cycle - read_issue.pop_front() == 3, "read latency");
                check(read_data == read_expect.pop_front(), $sformatf("read data %016h", read_data));
                reads_done++;
            end
        end
    end

    task automatic read(input int memory, input int slot, input int word);
        @(negedge clk);
        read_valid = 1'b1;
        read_input = 3'(memory);
        read_slot = slot[0];
        read_word = 6'(word);
        @(negedge clk);
        read_valid = 1'b0;
    endtask

    task automatic read_all(input int slot);
        for (int i = 0; i < 320; i++) begin
            @(negedge clk);
            read_valid = 1'b1;
            read_input = 3'(i / 40);
            read_slot = slot[0];
            read_word = 6'(i % 40);
        end
        @(negedge clk);
        read_valid = 1'b0;
        repeat (4) @(negedge clk);
    endtask

    task automatic expect_weight(input logic [23:0] value, input logic late);
        repeat (6) @(negedge clk);
        check(weight == value && frame_late == late, $sformatf("weight %06h late %0d, expected %06h %0d",
            weight, frame_late, value, late));
    endtask

    task automatic core_reset(input int length);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        init_done = 1'b0;
        repeat (length - 2) @(negedge clk);
        rst_n = 1'b1;
        repeat (100) @(negedge clk);
        init_done = 1'b1;
        accepted_step = 0;
        prev_frame = -1;
        cur_frame = -1;
    endtask

    initial begin
        string dir;
        if (!$value$plusargs("vectors=%s", dir)) begin
            $fatal(1, "no +vectors=DIR");
        end
        $readmemh({dir, "/active.hex"}, vec_active);
        $readmemh({dir, "/vin.hex"}, vec_vin);
        $readmemh({dir, "/current.hex"}, vec_current);
        $readmemh({dir, "/conductance.hex"}, vec_conductance);
        $readmemh({dir, "/expect.hex"}, vec_expect);
        if (vec_active[STEPS] != '1 || vec_vin[STEPS * 8] != '1 || vec_current[STEPS * 32] != '1
                || vec_conductance[STEPS * 32] != '1 || vec_expect[STEPS * 16] != '1) begin
            $fatal(1, "vectors incomplete");
        end

        rst_n = 1'b0;
        init_done = 1'b0;
        apply_busy = 1'b0;
        input_active = 8'd0;
        weight_step = 24'h3E8000;
        flags_clear = 1'b0;
        lk_in_valid = 1'b0;
        lk_in_data = '0;
        fs_tvalid = 1'b0;
        fs_tdata = '0;
        fs_tlast = 1'b0;
        read_valid = 1'b0;
        read_input = '0;
        read_slot = 1'b0;
        read_word = '0;
        step_index = 0;

        core_reset(32);

        // steps back to back, two of them with a stalled result
        for (int s = 0; s < STEPS; s++) begin
            vector_step(s, (s == 3) ? 650 : (s == 5) ? 40 : 0);
        end
        wait_result();
        check(accepts == STEPS && results == STEPS, $sformatf("%0d requests, %0d results", accepts, results));

        // idle and an at-once transfer
        lk_in_valid = 1'b0;
        repeat (1030) @(negedge clk);
        check(link_idle, "link not idle after 1,024 cycles");
        apply_busy = 1'b1;
        lk_in_valid = 1'b1;
        repeat (200) begin
            @(negedge clk);
            check(!lk_in_ready, "ready during an at-once transfer");
        end
        apply_busy = 1'b0;
        lk_in_valid = 1'b0;
        quiet_step();
        @(negedge clk);
        check(!link_idle, "link idle after a request");
        wait_result();

        // frames
        @(negedge clk);
        flags_clear = 1'b1;
        @(negedge clk);
        flags_clear = 1'b0;
        check(!frame_late && !frame_error, "flags not cleared");
        repeat (700) @(negedge clk);

        stream(0, 320, 319);
        repeat (20) @(negedge clk);
        check(!fs_tready, "ready with a complete frame waiting");
        quiet_step();
        cur_frame = 0;
        expect_weight(F24_ZERO, 1'b0);
        check(!two_frames, "two frames after one");
        wait_result();

        fork
            stream(1, 320, 319);
            begin
                wait (stream_beat == 100);
                repeat (30) read(stream_beat / 40, 1, 7);
            end
        join
        check(stream_stalls > 0, "the feeder never stalled the stream");
        quiet_step();
        prev_frame = 0;
        cur_frame = 1;
        expect_weight(F24_ZERO, 1'b0);
        check(two_frames, "not two frames after two");
        wait_result();
        read_all(0);
        read_all(1);

        quiet_step();
        expect_weight(24'h3E8000, 1'b0);
        wait_result();
        quiet_step();
        expect_weight(24'h3F0000, 1'b0);
        wait_result();
        quiet_step();
        expect_weight(24'h3F4000, 1'b0);
        wait_result();
        quiet_step();
        expect_weight(F24_ONE, 1'b1);
        wait_result();
        quiet_step();
        expect_weight(F24_ONE, 1'b1);
        wait_result();

        // short and long frames are dropped
        stream(-1, 10, 9);
        repeat (4) @(negedge clk);
        check(frame_error && fs_tready, "short frame not flagged");
        stream(-1, 323, 322);
        repeat (4) @(negedge clk);
        check(fs_tready, "stream stalled after a long frame");
        quiet_step();
        wait_result();
        read_all(1);
        @(negedge clk);
        flags_clear = 1'b1;
        @(negedge clk);
        flags_clear = 1'b0;
        check(!frame_late && !frame_error, "flags not cleared");

        stream(2, 320, 319);
        quiet_step();
        prev_frame = 1;
        cur_frame = 2;
        wait_result();
        read_all(0);
        read_all(1);

        // a last beat accepted on the accepting edge waits for the next boundary
        stream(3, 319, -1);
        input_active = 8'd0;
        @(negedge clk);
        check(lk_in_ready, "link not ready for the meeting edge");
        lk_in_valid = 1'b1;
        lk_in_data = '0;
        expect_result = '0;
        fs_tvalid = 1'b1;
        fs_tdata = {$urandom, $urandom};
        fs_tlast = 1'b1;
        frames[3][319] = fs_tdata;
        @(posedge clk);
        check(lk_in_ready && fs_tready, "request and last beat not accepted on one edge");
        @(negedge clk);
        lk_in_valid = 1'b0;
        fs_tvalid = 1'b0;
        fs_tlast = 1'b0;
        accepted_step++;
        wait_result();
        read_all(1);
        quiet_step();
        prev_frame = 2;
        cur_frame = 3;
        wait_result();
        read_all(0);
        read_all(1);

        // reset while a result waits
        vector_step(7, 100000);
        repeat (50) @(negedge clk);
        check(lk_out_valid, "stalled result not held");
        core_reset(32);
        stall_left = 0;

        // reset in mid traffic
        vector_step(6, 0);
        // the beats after the reset form a short frame, which is dropped
        fork
            stream(5, 320, 319);
            begin
                repeat (150) @(negedge clk);
                core_reset(32);
            end
        join
        check(!two_frames && weight == F24_ZERO && frame_error, "frame state after the reset");
        stream(4, 320, 319);
        step_index = 0;
        input_active = vec_active[0];
        vector_step(0, 0);
        cur_frame = 4;
        check(!two_frames, "two frames after a reset and one frame");
        wait_result();
        read_all(1);

        // reset with both handshakes open
        repeat (700) @(negedge clk);
        fs_tvalid = 1'b1;
        check(lk_in_ready && fs_tready, "handshakes not open before the last reset");
        core_reset(32);
        fs_tvalid = 1'b0;

        repeat (20) @(negedge clk);
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("FIGURE norton_overhead_cycles %0d", overhead_max);
        $display("reads %0d, stalls %0d, checks %0d, errors %0d", reads_done, stream_stalls, checks, errors);
        if (errors == 0 && checks > 0 && reads_done > 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL watchdog");
        $finish;
    end

endmodule
