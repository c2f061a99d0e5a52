module pv_norton (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         step_valid,
    input  logic [7:0]   step_active,

    input  logic [7:0]   band_valid,
    input  logic [7:0]   band_last,
    input  logic [191:0] band_current,
    input  logic [191:0] band_conductance,

    output logic         result_valid,
    output logic [383:0] result_data
);

    import pv_arith_pkg::*;

    // an input is issued every eight cycles, so its accumulator must be written
    // back within that window
    if (FADD_LAT > 6) begin : g_latency_check
        $error("pv_norton: FADD_LAT %0d leaves no room in the eight-cycle issue slot", FADD_LAT);
    end

    // holding registers, one string result per input
    logic [7:0]  hold_valid;
    logic [7:0]  hold_last;
    logic [23:0] hold_current [8];
    logic [23:0] hold_conductance [8];

    logic [2:0]  slot;
    logic        issue;

    assign issue = hold_valid[slot];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_valid <= 8'd0;
            slot <= 3'd0;
        end else begin
            slot <= slot + 3'd1;
            for (int t = 0; t < 8; t++) begin
                if (band_valid[t]) begin
                    hold_valid[t] <= 1'b1;
                end else if (issue && slot == 3'(t)) begin
                    hold_valid[t] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int t = 0; t < 8; t++) begin
            if (band_valid[t]) begin
                hold_last[t] <= band_last[t];
                hold_current[t] <= band_current[24 * t +: 24];
                hold_conductance[t] <= band_conductance[24 * t +: 24];
            end
        end
    end

    // operand registers
    logic [23:0] acc_current [8];
    logic [23:0] acc_conductance [8];

    logic        operand_valid;
    logic [2:0]  operand_input;
    logic        operand_last;
    logic [23:0] operand_acc_current;
    logic [23:0] operand_current;
    logic [23:0] operand_acc_conductance;
    logic [23:0] operand_conductance;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            operand_input <= slot;
            operand_last <= hold_last[slot];
            operand_acc_current <= acc_current[slot];
            operand_current <= hold_current[slot];
            operand_acc_conductance <= acc_conductance[slot];
            operand_conductance <= hold_conductance[slot];
        end
    end

    // shared adders
    logic        sum_current_valid;
    logic        sum_conductance_valid;
    logic [23:0] sum_current;
    logic [23:0] sum_conductance;
    logic        sum_valid;

    pv_fadd u_add_current (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(operand_valid),
        .a(operand_acc_current),
        .b(operand_current),
        .out_valid(sum_current_valid),
        .y(sum_current)
    );

    pv_fadd u_add_conductance (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(operand_valid),
        .a(operand_acc_conductance),
        .b(operand_conductance),
        .out_valid(sum_conductance_valid),
        .y(sum_conductance)
    );

    assign sum_valid = sum_current_valid && sum_conductance_valid;

    // tag delay matching the adders
    logic       tag_valid [FADD_LAT];
    logic [2:0] tag_input [FADD_LAT];
    logic       tag_last [FADD_LAT];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int i = 0; i < FADD_LAT; i++) begin
                tag_valid[i] <= 1'b0;
            end
        end else begin
            tag_valid[0] <= operand_valid;
            for (int i = 1; i < FADD_LAT; i++) begin
                tag_valid[i] <= tag_valid[i - 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (operand_valid) begin
            tag_input[0] <= operand_input;
            tag_last[0] <= operand_last;
        end
        for (int i = 1; i < FADD_LAT; i++) begin
            if (tag_valid[i - 1]) begin
                tag_input[i] <= tag_input[i - 1];
                tag_last[i] <= tag_last[i - 1];
            end
        end
    end

    // accumulators
    always_ff @(posedge clk) begin
        for (int t = 0; t < 8; t++) begin
            if (step_valid) begin
                acc_current[t] <= F24_ZERO;
                acc_conductance[t] <= F24_ZERO;
            end else if (sum_valid && tag_input[FADD_LAT - 1] == 3'(t)) begin
                acc_current[t] <= sum_current;
                acc_conductance[t] <= sum_conductance;
            end
        end
    end

    // step completion
    logic       running;
    logic [7:0] active;
    logic [7:0] input_done;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            active <= 8'd0;
            input_done <= 8'd0;
            result_valid <= 1'b0;
        end else begin
            result_valid <= 1'b0;
            if (step_valid) begin
                running <= 1'b1;
                active <= step_active;
                input_done <= 8'd0;
            end else begin
                if (sum_valid && tag_last[FADD_LAT - 1]) begin
                    input_done[tag_input[FADD_LAT - 1]] <= 1'b1;
                end
                if (running && (input_done | ~active) == 8'hFF) begin
                    running <= 1'b0;
                    result_valid <= 1'b1;
                end
            end
        end
    end

    for (genvar t = 0; t < 8; t++) begin : g_result
        assign result_data[48 * t +: 24] = acc_current[t];
        assign result_data[48 * t + 24 +: 24] = acc_conductance[t];
    end

endmodule
