module pv_band_bus #(
    parameter int ADDR_WIDTH = 5,
    parameter int DATA_WIDTH = 24
) (
    input  logic                    clk,
    input  logic                    rst_n,

    input  logic                    in_valid,
    input  logic [2:0]              in_tile,
    input  logic [ADDR_WIDTH-1:0]   in_addr,
    input  logic [DATA_WIDTH-1:0]   in_data,
    output logic                    busy,

    output logic [7:0]              tile_valid,
    output logic [8*ADDR_WIDTH-1:0] tile_addr,
    output logic [8*DATA_WIDTH-1:0] tile_data
);

    // centre stage
    // the pair selects are registered here but serve only their own pair, so each
    // can be placed in its band segment and drive the band registers' clock gate there
    logic [3:0]            centre_select;
    logic                  centre_odd;
    logic [ADDR_WIDTH-1:0] centre_addr;
    logic [DATA_WIDTH-1:0] centre_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            centre_select <= 4'd0;
        end else begin
            for (int pair = 0; pair < 4; pair++) begin
                centre_select[pair] <= in_valid && in_tile[2:1] == 2'(pair);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            centre_odd <= in_tile[0];
            centre_addr <= in_addr;
            centre_data <= in_data;
        end
    end

    // band stage above each tile pair
    logic [3:0] pair_valid;

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
        logic                  band_valid;
        logic                  band_odd;
        logic [ADDR_WIDTH-1:0] band_addr;
        logic [DATA_WIDTH-1:0] band_data;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                band_valid <= 1'b0;
            end else begin
                band_valid <= centre_select[pair];
            end
        end

        always_ff @(posedge clk) begin
            if (centre_select[pair]) begin
                band_odd <= centre_odd;
                band_addr <= centre_addr;
                band_data <= centre_data;
            end
        end

        assign pair_valid[pair] = band_valid;
        assign tile_valid[2 * pair] = band_valid && !band_odd;
        assign tile_valid[2 * pair + 1] = band_valid && band_odd;
        assign tile_addr[2 * pair * ADDR_WIDTH +: 2 * ADDR_WIDTH] = {2{band_addr}};
        assign tile_data[2 * pair * DATA_WIDTH +: 2 * DATA_WIDTH] = {2{band_data}};
    end

    assign busy = (|centre_select) || (|pair_valid);

endmodule
