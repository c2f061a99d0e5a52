`timescale 1ns / 1ps

module pv_feeder_tb;

    import pv_feeder_pkg::*;

    localparam int REFRESHES = 64;
    localparam int WORDS = REFRESHES * MODULES;

    logic clk = 1'b0;
    always #0.5 clk = ~clk;

    int errors = 0;
    int checks = 0;

    task automatic check(input bit condition, input string what);
        checks++;
        if (!condition) begin
            errors++;
            if (errors < 20) begin
                $display("FAIL %s (cycle %0d)", what, cycle);
            end
        end
    endtask

    int cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // vectors
    logic [63:0] frames [8 * 2 * 40];
    logic [23:0] tables [2 * 40 + 2 * 4];
    logic [63:0] schedule [REFRESHES];
    logic [75:0] expected [WORDS];

    logic                  rst_n;
    logic                  refresh_start;
    logic [2:0]            refresh_input;
    logic                  refresh_next;
    logic [3:0][2:0]       refresh_types;
    logic                  refresh_busy;
    logic [7:0][4:0][23:0] applied_types;
    logic [7:0][4:0][23:0] next_types;
    logic                  type_read_valid;
    logic                  type_read_next;
    logic [2:0]            type_read_index;
    logic [4:0][23:0]      type_read_data;
    logic [3:0][23:0]      applied_temps;
    logic [3:0][23:0]      next_temps;
    logic [23:0]           frame_weight;
    logic                  two_frames;
    logic                  frame_read_valid;
    logic [2:0]            frame_read_input;
    logic                  frame_read_slot;
    logic [5:0]            frame_read_word;
    logic                  frame_read_data_valid;
    logic [63:0]           frame_read_data;
    logic [7:0]            tile_op_valid;
    logic [55:0]           tile_op_addr;
    logic [511:0]          tile_op_data;

    pv_feeder dut (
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
        .frame_weight(frame_weight),
        .two_frames(two_frames),
        .frame_read_valid(frame_read_valid),
        .frame_read_input(frame_read_input),
        .frame_read_slot(frame_read_slot),
        .frame_read_word(frame_read_word),
        .frame_read_data_valid(frame_read_data_valid),
        .frame_read_data(frame_read_data),
        .tile_op_valid(tile_op_valid),
        .tile_op_addr(tile_op_addr),
        .tile_op_data(tile_op_data)
    );

    // type parameter read port of the configuration unit, registered
    always @(posedge clk) begin
        if (type_read_valid) begin
            type_read_data <= type_read_next ? next_types[type_read_index] : applied_types[type_read_index];
        end
    end

    // frame memories, read data three cycles after the request
    logic [2:0]  read_pending;
    logic [63:0] read_pipe [3];

    always @(posedge clk) begin
        read_pending <= {read_pending[1:0], frame_read_valid};
        read_pipe[0] <= frame_read_valid
            ? frames[(2 * frame_read_input + frame_read_slot) * 40 + frame_read_word] : 64'hx;
        read_pipe[1] <= read_pipe[0];
        read_pipe[2] <= read_pipe[1];
    end

    assign frame_read_data_valid = read_pending[2];
    assign frame_read_data = read_pipe[2];

    // words at the band outputs, in order
    int word_count = 0;
    int start_cycle [REFRESHES];

    always @(posedge clk) begin
        if (rst_n) begin
            check($countones(tile_op_valid) <= 1, "one tile written at a time");
            for (int u = 0; u < 8; u++) begin
                if (tile_op_valid[u]) begin
                    logic [75:0] got;
                    logic [75:0] want;
                    got = {4'(u), 1'b0, tile_op_addr[7 * u +: 7], tile_op_data[64 * u +: 64]};
                    want = word_count < WORDS ? expected[word_count] : 76'hx;
                    check(got === want, $sformatf("word %0d: tile %0d module %0d data %h, expected tile %0d module %0d data %h",
                        word_count, u, tile_op_addr[7 * u +: 7], tile_op_data[64 * u +: 64],
                        want[75:72], want[70:64], want[63:0]));
                    if (word_count % MODULES == 0) begin
                        check(cycle - start_cycle[word_count / MODULES] == FEED_LATENCY,
                            $sformatf("refresh %0d: first word %0d cycles after its start", word_count / MODULES,
                                cycle - start_cycle[word_count / MODULES]));
                    end
                    word_count++;
                end
            end
        end
    end

    initial begin
        string folder;
        if (!$value$plusargs("vectors=%s", folder)) begin
            $display("FAIL no +vectors folder");
            $finish;
        end
        $readmemh({folder, "/frames.hex"}, frames);
        $readmemh({folder, "/tables.hex"}, tables);
        $readmemh({folder, "/schedule.hex"}, schedule);
        $readmemh({folder, "/expect.hex"}, expected);

        for (int t = 0; t < 8; t++) begin
            for (int p = 0; p < 5; p++) begin
                applied_types[t][p] = tables[5 * t + p];
                next_types[t][p] = tables[40 + 5 * t + p];
            end
        end
        for (int i = 0; i < 4; i++) begin
            applied_temps[i] = tables[80 + i];
            next_temps[i] = tables[84 + i];
        end

        rst_n = 1'b0;
        refresh_start = 1'b0;
        refresh_input = 3'd0;
        refresh_next = 1'b0;
        refresh_types = '0;
        frame_weight = 24'd0;
        two_frames = 1'b0;
        repeat (4) @(posedge clk);
        #0.1;
        rst_n = 1'b1;

        // schedule word: gap (0 for a start right behind the last one), weight, two_frames,
        // table choice, input, four string types
        for (int r = 0; r < REFRESHES; r++) begin
            int gap;
            gap = int'(schedule[r][63:48]);
            if (gap == 0) begin
                repeat (MODULES - 1) @(posedge clk);
                #0.1;
            end else begin
                while (refresh_busy) begin
                    @(posedge clk);
                    #0.1;
                end
                frame_weight = schedule[r][47:24];
                two_frames = schedule[r][23];
                repeat (gap) @(posedge clk);
                #0.1;
            end
            refresh_start = 1'b1;
            refresh_next = schedule[r][22];
            refresh_input = schedule[r][21:19];
            refresh_types = schedule[r][11:0];
            start_cycle[r] = cycle;
            @(posedge clk);
            #0.1;
            refresh_start = 1'b0;
        end
        repeat (FEED_LATENCY + MODULES + 10) @(posedge clk);
        check(!refresh_busy, "feeder idle at the end");
        check(word_count == WORDS, $sformatf("%0d words written, expected %0d", word_count, WORDS));

        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
