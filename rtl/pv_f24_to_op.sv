module pv_f24_to_op (
    // the sign is dropped, callers pass a magnitude
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0] a,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [20:0] y
);

    always_comb begin
        if (a[22:15] < 8'd97) begin
            y = 21'd0;
        end else if (a[22:15] > 8'd159) begin
            y = 21'h1FFFFF;
        end else begin
            y = {6'(a[22:15] - 8'd96), a[14:0]};
        end
    end

endmodule
