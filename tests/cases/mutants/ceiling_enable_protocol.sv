// The lane's valid chain drives the start ceiling's stage enables, so each enable is the one of the
// stage before it, a cycle earlier.
module protocol (
    input logic       clk,
    input logic [3:0] enable
);

    logic [2:0] earlier;
    logic       started;

    always_ff @(posedge clk) begin
        earlier <= enable[2:0];
        started <= 1'b1;
    end

    always_comb begin
        if (started) begin
            assume (enable[3:1] == earlier);
        end
    end

endmodule
