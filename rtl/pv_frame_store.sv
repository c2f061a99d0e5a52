module pv_frame_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_rst_n,
    input  logic        scan_en,

    input  logic        fs_tvalid,
    output logic        fs_tready,
    input  logic [63:0] fs_tdata,
    input  logic        fs_tlast,

    input  logic        init_done,
    input  logic        step_valid,
    input  logic [23:0] weight_step,
    input  logic        flags_clear,

    output logic [23:0] weight,
    output logic        two_frames,
    output logic        frame_late,
    output logic        frame_error,

    input  logic        read_valid,
    input  logic [2:0]  read_input,
    input  logic        read_slot,
    input  logic [5:0]  read_word,
    output logic        read_data_valid,
    output logic [63:0] read_data
);

    import pv_arith_pkg::*;

    function automatic logic [7:0] slot_base(input logic [1:0] slot);
        case (slot)
            2'd1: return 8'd40;
            2'd2: return 8'd80;
            default: return 8'd0;
        endcase
    endfunction

    // slots
    logic [1:0] prev_slot;
    logic [1:0] cur_slot;
    logic [1:0] recv_slot;
    logic       prev_valid;
    logic       cur_valid;

    // writer state
    logic       frame_full;
    logic       dropping;
    logic [2:0] beat_memory;
    logic [5:0] beat_word;

    // holding register
    logic        hold_valid;
    logic [2:0]  hold_memory;
    logic [7:0]  hold_address;
    logic [63:0] hold_data;

    logic hold_blocked;
    logic hold_drain;
    logic beat_accept;
    logic beat_store;
    logic last_beat;
    logic frame_ready;
    logic rotate;

    // the feeder wins the memory, and the waiting beat stalls the stream
    assign hold_blocked = hold_valid && read_valid && read_input == hold_memory;
    assign hold_drain = hold_valid && !hold_blocked;

    // The rst_n pin reaches the stream port through a register of its own, because a path from the
    // north pin to the south port in one cycle does not fit beside both port budgets. A beat taken in
    // the first cycle of a reset is dropped with the frame when the core's reset acts a cycle later.
    logic port_open;

    always_ff @(posedge clk) begin
        port_open <= port_rst_n;
    end

    assign fs_tready = init_done && !frame_full && !hold_blocked && port_open;
    assign beat_accept = fs_tvalid && fs_tready;
    assign beat_store = beat_accept && !dropping;
    assign last_beat = beat_memory == 3'd7 && beat_word == 6'd39;

    // a complete frame counts only once its last beat is in memory
    assign frame_ready = frame_full && !hold_valid;
    assign rotate = step_valid && frame_ready;

    // stream writer
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_full <= 1'b0;
            dropping <= 1'b0;
            beat_memory <= 3'd0;
            beat_word <= 6'd0;
            hold_valid <= 1'b0;
        end else begin
            if (beat_store) begin
                hold_valid <= 1'b1;
            end else if (hold_drain) begin
                hold_valid <= 1'b0;
            end

            if (rotate) begin
                frame_full <= 1'b0;
            end

            if (beat_accept && dropping) begin
                if (fs_tlast) begin
                    dropping <= 1'b0;
                end
            end else if (beat_store) begin
                if (fs_tlast || last_beat) begin
                    beat_memory <= 3'd0;
                    beat_word <= 6'd0;
                end else if (beat_word == 6'd39) begin
                    beat_memory <= beat_memory + 3'd1;
                    beat_word <= 6'd0;
                end else begin
                    beat_word <= beat_word + 6'd1;
                end
                if (fs_tlast && last_beat) begin
                    frame_full <= 1'b1;
                end
                if (!fs_tlast && last_beat) begin
                    dropping <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (beat_store) begin
            hold_memory <= beat_memory;
            hold_address <= slot_base(recv_slot) + {2'b00, beat_word};
            hold_data <= fs_tdata;
        end
    end

    // slot rotation at the step boundary
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            prev_slot <= 2'd0;
            cur_slot <= 2'd1;
            recv_slot <= 2'd2;
            prev_valid <= 1'b0;
            cur_valid <= 1'b0;
        end else if (rotate) begin
            prev_slot <= cur_slot;
            cur_slot <= recv_slot;
            recv_slot <= prev_slot;
            prev_valid <= cur_valid;
            cur_valid <= 1'b1;
        end
    end

    assign two_frames = prev_valid && cur_valid;

    // interpolation weight
    logic        weight_add;
    logic        weight_sum_valid;
    logic [23:0] weight_sum;
    logic        weight_full;

    assign weight_add = step_valid && !frame_ready;

    pv_fadd u_weight_add (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(weight_add),
        .a(weight),
        .b(weight_step),
        .out_valid(weight_sum_valid),
        .y(weight_sum)
    );

    assign weight_full = !f24_gt(F24_ONE, weight_sum);

    // the weight resets with the control state so that frame_late is defined
    // before the first frame arrives
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            weight <= F24_ZERO;
        end else if (rotate) begin
            weight <= F24_ZERO;
        end else if (weight_sum_valid) begin
            weight <= weight_full ? F24_ONE : weight_sum;
        end
    end

    // sticky flags
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_late <= 1'b0;
            frame_error <= 1'b0;
        end else begin
            if (weight_sum_valid && weight_full) begin
                frame_late <= 1'b1;
            end else if (flags_clear) begin
                frame_late <= 1'b0;
            end
            if (beat_store && fs_tlast != last_beat) begin
                frame_error <= 1'b1;
            end else if (flags_clear) begin
                frame_error <= 1'b0;
            end
        end
    end

    // memory ports
    logic [7:0]  read_address;
    logic [63:0] memory_read_data [8];

    assign read_address = slot_base(read_slot ? cur_slot : prev_slot) + {2'b00, read_word};

    for (genvar m = 0; m < 8; m++) begin : g_memory
        logic read_here;
        logic write_here;

        assign read_here = read_valid && read_input == 3'(m);
        assign write_here = hold_drain && hold_memory == 3'(m);

        pv_sram_frame u_sram (
            .clk(clk),
            .rst_n(rst_n),
            .scan_en(scan_en),
            .access(read_here || write_here),
            .write(!read_here),
            .address(read_here ? read_address : hold_address),
            .write_data(hold_data),
            .read_data(memory_read_data[m])
        );
    end

    // read data, three cycles after the request
    logic       read_pending [2];
    logic [2:0] read_source [2];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending[0] <= 1'b0;
            read_pending[1] <= 1'b0;
            read_data_valid <= 1'b0;
        end else begin
            read_pending[0] <= read_valid;
            read_pending[1] <= read_pending[0];
            read_data_valid <= read_pending[1];
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            read_source[0] <= read_input;
        end
        if (read_pending[0]) begin
            read_source[1] <= read_source[0];
        end
        if (read_pending[1]) begin
            read_data <= memory_read_data[read_source[1]];
        end
    end

endmodule
