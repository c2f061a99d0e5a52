module pv_result_band (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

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

            logic        gate_enable;
            logic        gated_clk;
            logic        last;
            logic [23:0] current;
            logic [23:0] conductance;

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    pair_valid[side] <= 1'b0;
                end else begin
                    pair_valid[side] <= res_valid[TILE];
                end
            end

            assign gate_enable = res_valid[TILE] || !rst_n;

            pv_clock_gate u_gate (
                .clk(clk),
                .enable(gate_enable),
                .scan_en(scan_en),
                .gated_clk(gated_clk)
            );

            always_ff @(posedge gated_clk) begin
                if (res_valid[TILE]) begin
                    last <= res_string[2 * TILE +: 2] == 2'd3;
                    current <= res_current[24 * TILE +: 24];
                    conductance <= res_conductance[24 * TILE +: 24];
                end
            end

            assign pair_last[side] = last;
            assign pair_current[24 * side +: 24] = current;
            assign pair_conductance[24 * side +: 24] = conductance;
        end

        assign band_valid[2 * pair +: 2] = pair_valid;
        assign band_last[2 * pair +: 2] = pair_last;
        assign band_current[48 * pair +: 48] = pair_current;
        assign band_conductance[48 * pair +: 48] = pair_conductance;
    end

endmodule
