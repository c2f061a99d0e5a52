module pv_tile_standin #(
    parameter int FIRST_RESULT = 458
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        step_valid,
    input  logic        step_active,
    input  logic [23:0] step_vin,
    input  logic [23:0] current_value [4],
    input  logic [23:0] conductance_value [4],
    output logic        res_valid,
    output logic [1:0]  res_string,
    output logic [23:0] res_current,
    output logic [23:0] res_conductance,
    output logic [23:0] seen_vin,
    output int          steps_seen
);

    // port registers, as in the tile
    logic        port_rst_n;
    logic        port_valid;
    logic        port_active;
    logic [23:0] port_vin;

    always_ff @(posedge clk) begin
        port_rst_n <= rst_n;
        port_valid <= step_valid;
        port_active <= step_active;
        port_vin <= step_vin;
    end

    // results of strings 0 to 3, 30 cycles apart
    logic running;
    int   count;
    int   index;

    assign index = (count - FIRST_RESULT) / 30;

    always_ff @(posedge clk) begin
        res_valid <= 1'b0;
        if (!port_rst_n) begin
            running <= 1'b0;
            steps_seen <= 0;
        end else if (port_valid) begin
            steps_seen <= steps_seen + 1;
            running <= port_active;
            count <= 0;
            seen_vin <= port_vin;
        end else if (running) begin
            count <= count + 1;
            if (count >= FIRST_RESULT && (count - FIRST_RESULT) % 30 == 0) begin
                res_valid <= 1'b1;
                res_string <= 2'(index);
                res_current <= current_value[index];
                res_conductance <= conductance_value[index];
                if (index == 3) begin
                    running <= 1'b0;
                end
            end
        end
    end

endmodule
