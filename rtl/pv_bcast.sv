module pv_bcast (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         step_valid,
    input  logic [191:0] step_vin,
    input  logic [7:0]   input_active,

    output logic         centre_valid,
    output logic [7:0]   centre_active,

    output logic [7:0]   tile_step_valid,
    output logic [7:0]   tile_step_active,
    output logic [191:0] tile_step_vin
);

    // centre stage
    // each pair has its own copy of the valid, placed in its band segment, so that
    // the band registers' clock gates are enabled from a register nearby
    logic [191:0] centre_vin;
    logic [3:0]   centre_select;

    // the active bits reset with the valids because the tiles and the Norton sum
    // treat them as control
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            centre_valid <= 1'b0;
            centre_select <= 4'd0;
            centre_active <= 8'd0;
        end else begin
            centre_valid <= step_valid;
            centre_select <= {4{step_valid}};
            if (step_valid) begin
                centre_active <= input_active;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (step_valid) begin
            centre_vin <= step_vin;
        end
    end

    // band stage, one per tile pair
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
        logic        band_valid;
        logic [1:0]  band_active;
        logic [47:0] band_vin;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                band_valid <= 1'b0;
                band_active <= 2'd0;
            end else begin
                band_valid <= centre_select[pair];
                if (centre_select[pair]) begin
                    band_active <= centre_active[2 * pair +: 2];
                end
            end
        end

        always_ff @(posedge clk) begin
            if (centre_select[pair]) begin
                band_vin <= centre_vin[48 * pair +: 48];
            end
        end

        assign tile_step_valid[2 * pair +: 2] = {2{band_valid}};
        assign tile_step_active[2 * pair +: 2] = band_active;
        assign tile_step_vin[48 * pair +: 48] = band_vin;
    end

endmodule
