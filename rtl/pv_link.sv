module pv_link (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         port_rst_n,

    input  logic         lk_in_valid,
    output logic         lk_in_ready,
    input  logic [191:0] lk_in_data,
    output logic         lk_out_valid,
    input  logic         lk_out_ready,
    output logic [383:0] lk_out_data,

    input  logic         init_done,
    input  logic         apply_busy,

    output logic         step_valid,
    output logic [2:0]   step_number,
    output logic [9:0]   step_cycle,
    output logic         link_idle,
    output logic [191:0] step_vin,
    input  logic         flags_clear,
    output logic         step_late,

    input  logic         result_valid,
    input  logic [383:0] result_data
);

    localparam int STEP_SPACING = 600;
    localparam int IDLE_CYCLES = 1024;

    logic        ready_q;
    logic        out_valid_q;
    logic        accept;
    logic        taken;
    logic        in_flight;
    logic        in_flight_next;
    logic [10:0] since_accept;
    logic [10:0] since_accept_next;

    // handshakes
    // apply_busy masks the ready output directly, so a request can only meet the
    // first cycle of an at-once transfer and never a later one
    assign lk_in_ready = ready_q && !apply_busy && port_rst_n;
    assign lk_out_valid = out_valid_q && port_rst_n;

    // the rst_n pin masks only the ports, and an accept in the first cycle of a reset
    // is cleared by the registered reset one cycle later
    assign accept = lk_in_valid && ready_q && !apply_busy;
    assign taken = out_valid_q && lk_out_ready;

    // step spacing and idle
    always_comb begin
        if (accept) begin
            since_accept_next = 11'd0;
        end else if (since_accept == 11'(IDLE_CYCLES)) begin
            since_accept_next = since_accept;
        end else begin
            since_accept_next = since_accept + 11'd1;
        end
    end

    assign in_flight_next = accept || (in_flight && !taken);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            since_accept <= 11'(IDLE_CYCLES);
            in_flight <= 1'b0;
            ready_q <= 1'b0;
            step_valid <= 1'b0;
            // the first accepted request is step 0
            step_number <= 3'd7;
        end else begin
            since_accept <= since_accept_next;
            in_flight <= in_flight_next;
            ready_q <= init_done && !apply_busy && !in_flight_next
                && since_accept_next >= 11'(STEP_SPACING - 1);
            step_valid <= accept;
            if (accept) begin
                step_number <= step_number + 3'd1;
            end
        end
    end

    assign step_cycle = since_accept[10] ? 10'h3FF : since_accept[9:0];
    assign link_idle = since_accept == 11'(IDLE_CYCLES);

    // late step boundary
    // since_accept holds N - 1 at a request accepted N cycles after the last one, so a late
    // request has 600 < N < 1024; the counter stops at 1024, which also covers reset
    logic late_accept;

    assign late_accept = accept && since_accept >= 11'(STEP_SPACING) && since_accept < 11'(IDLE_CYCLES - 1);

    // a late request in the cycle that a transfer ends is kept
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step_late <= 1'b0;
        end else if (late_accept) begin
            step_late <= 1'b1;
        end else if (flags_clear) begin
            step_late <= 1'b0;
        end
    end

    // request register
    // it loads in every cycle that the registered ready is high, so its clock gates are enabled from
    // a register and not from lk_in_valid, which arrives late in the cycle; ready falls after the
    // accepting edge, and the broadcast reads the register only in the cycle after it
    always_ff @(posedge clk) begin
        if (ready_q) begin
            step_vin <= lk_in_data;
        end
    end

    // result register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
        end else if (result_valid) begin
            out_valid_q <= 1'b1;
        end else if (taken) begin
            out_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (result_valid) begin
            lk_out_data <= result_data;
        end
    end

endmodule
