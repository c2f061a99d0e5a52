module pv_result_band (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [7:0]   res_valid,
    input  logic [15:0]  res_string,
    input  logic [191:0] res_current,
    input  logic [191:0] res_conductance,

    output logic [7:0]   band_valid,
    output logic [7:0]   band_last,
    output logic [191:0] band_current,
    output logic [191:0] band_conductance
);

    // band stage, one per tile pair
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
        logic [1:0]  pair_valid;
        logic [1:0]  pair_last;
        logic [47:0] pair_current;
        logic [47:0] pair_conductance;

        for (genvar side = 0; side < 2; side++) begin : g_tile
            localparam int TILE = 2 * pair + side;

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    pair_valid[side] <= 1'b0;
                end else begin
                    pair_valid[side] <= res_valid[TILE];
                end
            end

            always_ff @(posedge clk) begin
                if (res_valid[TILE]) begin
                    pair_last[side] <= res_string[2 * TILE +: 2] == 2'd3;
                    pair_current[24 * side +: 24] <= res_current[24 * TILE +: 24];
                    pair_conductance[24 * side +: 24] <= res_conductance[24 * TILE +: 24];
                end
            end
        end

        assign band_valid[2 * pair +: 2] = pair_valid;
        assign band_last[2 * pair +: 2] = pair_last;
        assign band_current[48 * pair +: 48] = pair_current;
        assign band_conductance[48 * pair +: 48] = pair_conductance;
    end

endmodule
