module pv_ring #(
    parameter logic [3:0] NODE_ID = 4'd3
) (
    input  logic                   rg_clk,
    input  logic                   rg_rst_n,
    input  logic                   scan_en,

    input  logic                   rg_in_valid,
    input  logic [15:0]            rg_in_data,
    output logic                   rg_out_valid,
    output logic [15:0]            rg_out_data,

    output logic                   transfer_request,
    output logic                   load_grant,
    input  logic                   core_ack,
    input  logic                   core_load_request,
    input  logic [4:0]             core_status,

    input  logic [7:0]             held_address,
    output logic [23:0]            held_data
);

    localparam logic [1:0] OP_WRITE = 2'd1;
    localparam logic [1:0] OP_READ = 2'd2;
    localparam logic [1:0] OP_COMMIT = 2'd3;

    localparam int TYPE_FIELDS = 11;

    // one register of a set
    function automatic logic [23:0] set_word(
        input logic [7:0]             address,
        input logic [7:0][10:0][23:0] types,
        input logic [31:0][3:0]       strings,
        input logic [7:0]             inputs,
        input logic [7:0][23:0]       globals
    );
        if (!address[7]) begin
            if (address[3:0] < 4'(TYPE_FIELDS)) begin
                return types[address[6:4]][address[3:0]];
            end
            return 24'd0;
        end
        if (address[7:5] == 3'b100) begin
            return {20'd0, strings[address[4:0]]};
        end
        if (address == 8'hA0) begin
            return {16'd0, inputs};
        end
        if (address >= 8'hA1 && address <= 8'hA8) begin
            return globals[3'(address[3:0] - 4'd1)];
        end
        return 24'd0;
    endfunction

    // levels from the core
    logic ack_sync;
    logic load_request_sync;
    logic frame_late_sync;
    logic frame_error_sync;
    logic ready_sync;
    logic two_frames_sync;
    logic step_late_sync;

    pv_sync #(.WIDTH(2)) u_handshake_sync (
        .clk(rg_clk),
        .in_level({core_load_request, core_ack}),
        .out_level({load_request_sync, ack_sync})
    );

    pv_sync #(.WIDTH(5)) u_status_sync (
        .clk(rg_clk),
        .in_level(core_status),
        .out_level({step_late_sync, two_frames_sync, ready_sync, frame_error_sync, frame_late_sync})
    );

    // handshake state
    logic refused;
    logic busy;
    logic core_in_reset;

    assign busy = transfer_request || ack_sync || load_request_sync || load_grant;

    // a core in reset drives all three levels low, which it never does otherwise, since
    // it raises its load request as soon as its reset ends and drops it only a cycle
    // after its ready level has risen
    assign core_in_reset = !ready_sync && !load_request_sync && !ack_sync;

    // packet position
    logic [1:0]  phase;
    logic        header_mine;
    logic [1:0]  header_op;
    logic [9:0]  header_address;
    logic [7:0]  data_high;
    logic [15:0] read_low;
    logic        commit_accepted;

    logic header_word;
    logic commit_request;
    logic commit_accept;
    logic write_strobe;
    logic read_high_word;
    logic read_low_word;
    logic commit_low_word;

    assign header_word = rg_in_valid && phase == 2'd0;
    assign commit_request = header_word && rg_in_data[15:12] == NODE_ID && rg_in_data[11:10] == OP_COMMIT;
    assign commit_accept = commit_request && !busy && ready_sync;
    assign write_strobe = rg_in_valid && phase == 2'd2 && header_mine && header_op == OP_WRITE;
    assign read_high_word = phase == 2'd1 && header_mine && header_op == OP_READ;
    assign read_low_word = phase == 2'd2 && header_mine && header_op == OP_READ;
    assign commit_low_word = phase == 2'd2 && header_mine && header_op == OP_COMMIT;

    always_ff @(posedge rg_clk) begin
        if (!rg_rst_n) begin
            phase <= 2'd0;
            header_mine <= 1'b0;
            header_op <= 2'd0;
            commit_accepted <= 1'b0;
        end else begin
            if (!rg_in_valid || phase == 2'd2) begin
                phase <= 2'd0;
            end else begin
                phase <= phase + 2'd1;
            end
            if (header_word) begin
                header_mine <= rg_in_data[15:12] == NODE_ID;
                header_op <= rg_in_data[11:10];
                commit_accepted <= commit_accept;
            end
        end
    end

    always_ff @(posedge rg_clk) begin
        if (header_word) begin
            header_address <= rg_in_data[9:0];
        end
        if (rg_in_valid && phase == 2'd1 && header_mine && header_op == OP_WRITE) begin
            data_high <= rg_in_data[7:0];
        end
    end

    // write set
    logic [7:0][10:0][23:0] write_type;
    logic [31:0][3:0]       write_string;
    logic [7:0]             write_inputs;
    logic [7:0][23:0]       write_global;
    logic [23:0]            write_value;

    assign write_value = {data_high, rg_in_data};

    // one clock gate per register, opened by its write and by the reset
    for (genvar t = 0; t < 8; t++) begin : g_type
        for (genvar f = 0; f < TYPE_FIELDS; f++) begin : g_field
            logic        write_here;
            logic        gated_clk;
            logic [23:0] value;

            assign write_here = write_strobe && header_address == 10'(16 * t + f);

            pv_clock_gate u_gate (
                .clk(rg_clk),
                .enable(write_here || !rg_rst_n),
                .scan_en(scan_en),
                .gated_clk(gated_clk)
            );

            always_ff @(posedge gated_clk) begin
                if (!rg_rst_n) begin
                    value <= 24'd0;
                end else if (write_here) begin
                    value <= write_value;
                end
            end

            assign write_type[t][f] = value;
        end
    end

    for (genvar s = 0; s < 32; s++) begin : g_string
        logic       write_here;
        logic       gated_clk;
        logic [3:0] value;

        assign write_here = write_strobe && header_address == 10'(12'h080 + s);

        pv_clock_gate u_gate (
            .clk(rg_clk),
            .enable(write_here || !rg_rst_n),
            .scan_en(scan_en),
            .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            if (!rg_rst_n) begin
                value <= 4'd0;
            end else if (write_here) begin
                value <= write_value[3:0];
            end
        end

        assign write_string[s] = value;
    end

    for (genvar g = 0; g < 8; g++) begin : g_global
        logic        write_here;
        logic        gated_clk;
        logic [23:0] value;

        assign write_here = write_strobe && header_address == 10'(12'h0A1 + g);

        pv_clock_gate u_gate (
            .clk(rg_clk),
            .enable(write_here || !rg_rst_n),
            .scan_en(scan_en),
            .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            if (!rg_rst_n) begin
                value <= 24'd0;
            end else if (write_here) begin
                value <= write_value;
            end
        end

        assign write_global[g] = value;
    end

    logic inputs_write;
    logic inputs_clk;

    assign inputs_write = write_strobe && header_address == 10'h0A0;

    pv_clock_gate u_inputs_gate (
        .clk(rg_clk),
        .enable(inputs_write || !rg_rst_n),
        .scan_en(scan_en),
        .gated_clk(inputs_clk)
    );

    always_ff @(posedge inputs_clk) begin
        if (!rg_rst_n) begin
            write_inputs <= 8'd0;
        end else if (inputs_write) begin
            write_inputs <= write_value[7:0];
        end
    end

    // held set
    // a reset of the ring clears it unless busy, which status bit 0 shows, was high
    // when the reset began; a core in reset too will load it again, so then it is
    // cleared in any case
    logic                   held_keep;
    logic                   held_clear;
    logic                   held_clk;
    logic [7:0][10:0][23:0] held_type;
    logic [31:0][3:0]       held_string;
    logic [7:0]             held_inputs;
    logic [7:0][23:0]       held_global;

    always_ff @(posedge rg_clk) begin
        if (!rg_rst_n) begin
            held_keep <= held_keep || busy;
        end else begin
            held_keep <= 1'b0;
        end
    end

    assign held_clear = !rg_rst_n && (core_in_reset || !(busy || held_keep));

    pv_clock_gate u_held_gate (
        .clk(rg_clk),
        .enable(commit_accept || !rg_rst_n),
        .scan_en(scan_en),
        .gated_clk(held_clk)
    );

    always_ff @(posedge held_clk) begin
        if (held_clear) begin
            held_type <= '0;
            held_string <= '0;
            held_inputs <= 8'd0;
            held_global <= '0;
        end else if (rg_rst_n && commit_accept) begin
            held_type <= write_type;
            held_string <= write_string;
            held_inputs <= write_inputs;
            held_global <= write_global;
        end
    end

    // transfer handshake
    // the request survives the ring's own reset so that a pending transfer completes,
    // and is dropped only when the core is seen in reset as well
    always_ff @(posedge rg_clk) begin
        if (!rg_rst_n) begin
            load_grant <= 1'b0;
            refused <= 1'b0;
            if (ack_sync || core_in_reset) begin
                transfer_request <= 1'b0;
            end
        end else begin
            load_grant <= load_request_sync;
            if (ack_sync) begin
                transfer_request <= 1'b0;
            end else if (commit_accept) begin
                transfer_request <= 1'b1;
            end
            if (commit_accept) begin
                refused <= 1'b0;
            end else if (commit_request) begin
                refused <= 1'b1;
            end
        end
    end

    // read data
    // pending shows busy, every level that refuses a commit
    logic [23:0] status_word;
    logic [23:0] read_value;

    assign status_word = {17'd0, step_late_sync, two_frames_sync, ready_sync, frame_error_sync, frame_late_sync, refused,
        busy};

    always_comb begin
        case (header_address[9:8])
            2'd0: read_value = set_word(header_address[7:0], write_type, write_string, write_inputs, write_global);
            2'd1: read_value = set_word(header_address[7:0], held_type, held_string, held_inputs, held_global);
            default: read_value = (header_address == 10'h200) ? status_word : 24'd0;
        endcase
    end

    always_ff @(posedge rg_clk) begin
        if (read_high_word) begin
            read_low <= read_value[15:0];
        end
    end

    // one-cycle pass-through
    logic [15:0] word_out;

    always_comb begin
        word_out = rg_in_data;
        if (read_high_word) begin
            word_out = {8'd0, read_value[23:16]};
        end
        if (read_low_word) begin
            word_out = read_low;
        end
        if (commit_low_word) begin
            word_out = {15'd0, commit_accepted};
        end
    end

    always_ff @(posedge rg_clk) begin
        if (!rg_rst_n) begin
            rg_out_valid <= 1'b0;
        end else begin
            rg_out_valid <= rg_in_valid;
        end
    end

    always_ff @(posedge rg_clk) begin
        if (rg_in_valid) begin
            rg_out_data <= word_out;
        end
    end

    // held set read by the core
    // the address comes from a core register and the word goes to core registers that
    // load only while the core holds its load request, when the held set cannot change
    assign held_data = set_word(held_address, held_type, held_string, held_inputs, held_global);

endmodule
