module pv_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] in_level,
    output logic [WIDTH-1:0] out_level
);

    // every bit is an independent level from the other clock; the stages have no
    // reset, so that nothing sits between them, and flush in two cycles
    logic [WIDTH-1:0] stage1;
    logic [WIDTH-1:0] stage2;

    always_ff @(posedge clk) begin
        stage1 <= in_level;
        stage2 <= stage1;
    end

    assign out_level = stage2;

endmodule
