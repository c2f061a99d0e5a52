module pv_log2u (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    // the operand is positive, so its sign bit is not read
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0] a,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        out_valid,
    output logic [23:0] y
);

    // (e - 127) + f / 2**15 + 3/32 in units of 2**-15
    // The linear mantissa lies below log2 by up to 0.0861, so the bias of 3/32 keeps the result above it.
    localparam logic signed [24:0] BIAS = 25'sd3072;

    logic signed [24:0] sum;

    assign sum = $signed({2'b00, a[22:15], 15'd0}) - $signed(25'(127 << 15)) + $signed({10'd0, a[14:0]}) + BIAS;

    logic        s1_valid;
    logic        s1_sign;
    logic [23:0] s1_magnitude;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            s1_sign <= sum[24];
            s1_magnitude <= sum[24] ? 24'(-sum) : sum[23:0];
        end
    end

    // normalize to 16 significant bits, round to nearest even
    logic [4:0]  length;
    logic [23:0] aligned;
    logic [15:0] kept;
    logic        round_bit;
    logic        sticky;
    logic        round_up;
    logic [16:0] rounded;
    logic [7:0]  exp_field;

    always_comb begin
        length = 5'd0;
        for (int bit_index = 0; bit_index < 24; bit_index++) begin
            if (s1_magnitude[bit_index]) begin
                length = 5'(bit_index + 1);
            end
        end
    end

    assign aligned = s1_magnitude << (5'd24 - length);
    assign kept = aligned[23:8];
    assign round_bit = aligned[7];
    assign sticky = |aligned[6:0];
    assign round_up = round_bit && (sticky || kept[0]);
    assign rounded = {1'b0, kept} + 17'(round_up);
    assign exp_field = 8'(length) + 8'd111 + 8'(rounded[16]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= s1_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (s1_valid) begin
            if (length == 5'd0) begin
                y <= 24'd0;
            end else begin
                y <= {s1_sign, exp_field, rounded[16] ? rounded[15:1] : rounded[14:0]};
            end
        end
    end

endmodule
