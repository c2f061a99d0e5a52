// The engine writes a tile's control word (address 31, enable in bit 0) in the same switch of its
// input as the input's active flag, and sends steps to the tile only after the gap in which that
// happens, so a step is active only for an enabled tile.
module protocol (
    input logic        clk,
    input logic        rst_n,
    input logic        step_valid,
    input logic        step_active,
    input logic        cfg_valid,
    input logic [4:0]  cfg_addr,
    input logic [23:0] cfg_data
);

    // reset in the last two cycles
    logic [1:0] reset_seen;

    // bit 0 of the last control word written since reset
    logic written_enable;

    always_ff @(posedge clk) begin
        reset_seen <= {reset_seen[0], !rst_n};
        if (!rst_n) begin
            written_enable <= 1'b0;
        end else if (cfg_valid && cfg_addr == 5'd31) begin
            written_enable <= cfg_data[0];
        end
    end

    // The tile registers rst_n once, so no write or step may arrive during a reset or in the two
    // cycles after it.
    always_comb begin
        if (!rst_n || reset_seen != 2'b00) begin
            assume (!cfg_valid && !step_valid);
        end
        if (step_valid && step_active) begin
            assume (written_enable);
        end
    end

endmodule
