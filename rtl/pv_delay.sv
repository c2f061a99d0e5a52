module pv_delay #(
    parameter int WIDTH = 24,
    parameter int DEPTH = 1
) (
    input  logic             clk,
    input  logic [DEPTH-1:0] enable,
    input  logic [WIDTH-1:0] in_data,
    output logic [WIDTH-1:0] out_data
);

    // register i loads when enable[i] is set, which is the valid bit of the stage it takes from
    logic [WIDTH-1:0] stage [DEPTH];

    if (DEPTH < 1) begin : g_depth_check
        $error("pv_delay needs DEPTH of at least 1");
    end

    always_ff @(posedge clk) begin
        if (enable[0]) begin
            stage[0] <= in_data;
        end
    end

    for (genvar i = 1; i < DEPTH; i++) begin : g_stage
        always_ff @(posedge clk) begin
            if (enable[i]) begin
                stage[i] <= stage[i-1];
            end
        end
    end

    assign out_data = stage[DEPTH-1];

endmodule
