module pv_string_sum (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        add_valid,
    input  logic [23:0] value,
    input  logic        pad_load,
    input  logic        pad_zero,
    output logic [23:0] sum
);

    import pv_arith_pkg::*;

    // partial sums
    // The four partial sums circulate through the adder and one pad register, so each returns to the
    // adder exactly four issues after it left. The pad loads +0 ahead of a string's first four issues.
    logic [23:0] pad;
    logic        unused_valid;

    always_ff @(posedge clk) begin
        if (pad_load) begin
            pad <= pad_zero ? F24_ZERO : sum;
        end
    end

    pv_fadd u_add_sum (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(add_valid),
        .a(value),
        .b(pad),
        .out_valid(unused_valid),
        .y(sum)
    );

endmodule
