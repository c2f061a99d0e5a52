// pv_link, pv_cfg, pv_bcast and tile 2, wired as in pv_engine. The ring, frame store, feeder and
// Norton sum are left out, and their outputs into these blocks are free inputs here.
module tile2_step_path (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,

    input  logic         lk_in_valid,
    output logic         lk_in_ready,
    input  logic [191:0] lk_in_data,
    output logic         lk_out_valid,
    input  logic         lk_out_ready,
    output logic [383:0] lk_out_data,

    input  logic         transfer_request,
    input  logic         load_grant,
    input  logic [23:0]  held_data,
    input  logic         two_frames,
    input  logic         frame_late,
    input  logic         frame_error,
    input  logic         refresh_busy,
    input  logic         type_read_valid,
    input  logic         type_read_next,
    input  logic [2:0]   type_read_index,
    input  logic         result_valid,
    input  logic [383:0] result_data,
    input  logic         op_valid,
    input  logic [6:0]   op_addr,
    input  logic [63:0]  op_data
);

    logic core_rst_n;

    always_ff @(posedge clk) begin
        core_rst_n <= rst_n;
    end

    // configuration
    logic             core_ack;
    logic             core_load_request;
    logic [4:0]       core_status;
    logic [7:0]       held_address;
    logic             step_valid;
    logic [2:0]       step_number;
    logic [9:0]       step_cycle;
    logic             link_idle;
    logic [191:0]     step_vin;
    logic             init_done;
    logic             apply_busy;
    logic [7:0]       input_active;
    logic             frame_flags_clear;
    logic             step_late;
    logic [23:0]      weight_step;
    logic             refresh_start;
    logic [2:0]       refresh_input;
    logic             refresh_next;
    logic [3:0][2:0]  refresh_types;
    logic [4:0][23:0] type_read_data;
    logic [3:0][23:0] applied_temps;
    logic [3:0][23:0] next_temps;
    logic [7:0]       tile_cfg_valid;
    logic [39:0]      tile_cfg_addr;
    logic [191:0]     tile_cfg_data;

    pv_cfg u_cfg (
        .clk(clk),
        .rst_n(core_rst_n),
        .transfer_request(transfer_request),
        .load_grant(load_grant),
        .core_ack(core_ack),
        .core_load_request(core_load_request),
        .core_status(core_status),
        .held_address(held_address),
        .held_data(held_data),
        .step_valid(step_valid),
        .step_number(step_number),
        .step_cycle(step_cycle),
        .link_idle(link_idle),
        .init_done(init_done),
        .apply_busy(apply_busy),
        .input_active(input_active),
        .two_frames(two_frames),
        .frame_late(frame_late),
        .frame_error(frame_error),
        .step_late(step_late),
        .frame_flags_clear(frame_flags_clear),
        .weight_step(weight_step),
        .refresh_start(refresh_start),
        .refresh_input(refresh_input),
        .refresh_next(refresh_next),
        .refresh_types(refresh_types),
        .refresh_busy(refresh_busy),
        .type_read_valid(type_read_valid),
        .type_read_next(type_read_next),
        .type_read_index(type_read_index),
        .type_read_data(type_read_data),
        .applied_temps(applied_temps),
        .next_temps(next_temps),
        .tile_cfg_valid(tile_cfg_valid),
        .tile_cfg_addr(tile_cfg_addr),
        .tile_cfg_data(tile_cfg_data)
    );

    // link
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
        .flags_clear(frame_flags_clear),
        .step_late(step_late),
        .result_valid(result_valid),
        .result_data(result_data)
    );

    // step broadcast
    logic         centre_valid;
    logic [7:0]   centre_active;
    logic [7:0]   tile_step_valid;
    logic [7:0]   tile_step_active;
    logic [191:0] tile_step_vin;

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

    // tile 2
    logic [15:0] scan_out;
    logic        res_valid;
    logic [1:0]  res_string;
    logic [23:0] res_current;
    logic [23:0] res_conductance;

    pv_tile u_tile2 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .step_valid(tile_step_valid[2]),
        .step_active(tile_step_active[2]),
        .step_vin(tile_step_vin[71:48]),
        .res_valid(res_valid),
        .res_string(res_string),
        .res_current(res_current),
        .res_conductance(res_conductance),
        .op_valid(op_valid),
        .op_addr(op_addr),
        .op_data(op_data),
        .cfg_valid(tile_cfg_valid[2]),
        .cfg_addr(tile_cfg_addr[14:10]),
        .cfg_data(tile_cfg_data[71:48])
    );

endmodule
