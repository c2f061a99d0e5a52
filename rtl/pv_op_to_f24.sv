module pv_op_to_f24 (
    input  logic [20:0] a,
    output logic [23:0] y
);

    assign y = (a[20:15] == 6'd0) ? 24'd0 : {1'b0, {2'b00, a[20:15]} + 8'd96, a[14:0]};

endmodule
