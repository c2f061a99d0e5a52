module pv_string_tree (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [23:0] sum_0,
    input  logic [23:0] sum_1,
    input  logic        low_capture,
    input  logic        high_capture,
    input  logic        reduce_start,

    output logic        total_valid,
    output logic [23:0] total
);

    // One adder forms all seven sums of the tree for one quantity, (P0 + P1) + (P2 + P3) for each lane
    // and then lane 0 + lane 1, because a string needs them only once in 30 cycles. Its operands are
    // registered behind a select. The sequence starts in the cycle in which P3 leaves the lane adders.
    localparam int STEPS = 15;

    logic [STEPS-1:0] phase;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= '0;
        end else begin
            phase <= {phase[STEPS-2:0], reduce_start};
        end
    end

    // last partial sums
    // P2 and P0 of both lanes wait in low, P3 and P1 of lane 1 in high.
    logic [23:0] low_0;
    logic [23:0] low_1;
    logic [23:0] high_1;

    always_ff @(posedge clk) begin
        if (low_capture) begin
            low_0 <= sum_0;
            low_1 <= sum_1;
        end
        if (high_capture) begin
            high_1 <= sum_1;
        end
    end

    // operands
    logic [23:0] operand_a;
    logic [23:0] operand_b;
    logic [23:0] held_0;
    logic [23:0] held_1;
    logic        add_valid;
    logic        unused_valid;

    always_ff @(posedge clk) begin
        if (reduce_start || phase[1]) begin
            operand_a <= low_0;
            operand_b <= sum_0;
        end else if (phase[0] || phase[2]) begin
            operand_a <= low_1;
            operand_b <= high_1;
        end else if (phase[5]) begin
            operand_a <= total;
            operand_b <= held_0;
        end else if (phase[6]) begin
            operand_a <= total;
            operand_b <= held_1;
        end else if (phase[10]) begin
            operand_a <= held_0;
            operand_b <= total;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            add_valid <= 1'b0;
        end else begin
            add_valid <= reduce_start || phase[0] || phase[1] || phase[2] || phase[5] || phase[6] || phase[10];
        end
    end

    pv_fadd u_add (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(add_valid),
        .a(operand_a),
        .b(operand_b),
        .out_valid(unused_valid),
        .y(total)
    );

    // P2 + P3 of each lane, then the sum of lane 0
    always_ff @(posedge clk) begin
        if (phase[3] || phase[9]) begin
            held_0 <= total;
        end
        if (phase[4]) begin
            held_1 <= total;
        end
    end

    assign total_valid = phase[STEPS-1];

endmodule
