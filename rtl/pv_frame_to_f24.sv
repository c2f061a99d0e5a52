module pv_frame_to_f24 (
    input  logic [15:0] a,
    output logic [23:0] y
);

    logic [3:0]  lead;
    logic [10:0] mantissa_norm;
    logic [7:0]  exp_result;

    always_comb begin
        lead = 4'd0;
        for (int i = 0; i < 12; i++) begin
            if (a[i]) begin
                lead = 4'(11 - i);
            end
        end
    end

    assign mantissa_norm = a[10:0] << lead;
    assign exp_result = 8'd130 + {4'd0, a[15:12]} - {4'd0, lead};
    assign y = (a[11:0] == 12'd0) ? 24'd0 : {1'b0, exp_result, mantissa_norm, 4'd0};

endmodule
