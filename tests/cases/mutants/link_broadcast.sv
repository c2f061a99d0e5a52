// pv_link and pv_bcast, wired as in pv_engine. No other block of the engine reads the request
// register, and the outputs of the other blocks into these two are free inputs here.
module link_broadcast (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         lk_in_valid,
    output logic         lk_in_ready,
    input  logic [191:0] lk_in_data,
    output logic         lk_out_valid,
    input  logic         lk_out_ready,
    output logic [383:0] lk_out_data,

    input  logic         init_done,
    input  logic         apply_busy,
    input  logic         flags_clear,
    input  logic [7:0]   input_active,
    input  logic         result_valid,
    input  logic [383:0] result_data,

    output logic         step_valid,
    output logic [2:0]   step_number,
    output logic [9:0]   step_cycle,
    output logic         link_idle,
    output logic         centre_valid,
    output logic [7:0]   centre_active,
    output logic [7:0]   tile_step_valid,
    output logic [7:0]   tile_step_active,
    output logic [191:0] tile_step_vin
);

    logic core_rst_n;

    always_ff @(posedge clk) begin
        core_rst_n <= rst_n;
    end

    logic [191:0] step_vin;

    pv_link u_link (
        .clk(clk),
        .rst_n(core_rst_n),
        .port_rst_n(rst_n),
        .lk_in_valid(lk_in_valid),
        .lk_in_ready(lk_in_ready),
        .lk_in_data(lk_in_data),
        .lk_out_valid(lk_out_valid),
        .lk_out_ready(lk_out_ready),
        .lk_out_data(lk_out_data),
        .init_done(init_done),
        .apply_busy(apply_busy),
        .step_valid(step_valid),
        .step_number(step_number),
        .step_cycle(step_cycle),
        .link_idle(link_idle),
        .step_vin(step_vin),
        .flags_clear(flags_clear),
        .step_late(),
        .result_valid(result_valid),
        .result_data(result_data)
    );

    pv_bcast u_bcast (
        .clk(clk),
        .rst_n(core_rst_n),
        .step_valid(step_valid),
        .step_vin(step_vin),
        .input_active(input_active),
        .centre_valid(centre_valid),
        .centre_active(centre_active),
        .tile_step_valid(tile_step_valid),
        .tile_step_active(tile_step_active),
        .tile_step_vin(tile_step_vin)
    );

endmodule
