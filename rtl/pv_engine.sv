module pv_engine #(
    parameter logic [3:0] NODE_ID = 4'd3
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         lk_in_valid,
    output logic         lk_in_ready,
    input  logic [191:0] lk_in_data,
    output logic         lk_out_valid,
    input  logic         lk_out_ready,
    output logic [383:0] lk_out_data,

    input  logic         fs_tvalid,
    output logic         fs_tready,
    input  logic [63:0]  fs_tdata,
    input  logic         fs_tlast,

    input  logic         rg_clk,
    input  logic         rg_rst_n,
    input  logic         rg_in_valid,
    input  logic [15:0]  rg_in_data,
    output logic         rg_out_valid,
    output logic [15:0]  rg_out_data,

    input  logic         scan_en,
    input  logic [143:0] scan_in,
    output logic [143:0] scan_out
);

    // core reset, registered once at the north centre
    logic core_rst_n;

    always_ff @(posedge clk) begin
        core_rst_n <= rst_n;
    end

    // scan chains are stitched after placement
    logic [143:128] unused_scan_in;
    logic [127:0] unused_tile_scan_out;

    assign unused_scan_in = scan_in[143:128];
    assign scan_out = '0;

    // ring and configuration
    logic                   transfer_request;
    logic                   load_grant;
    logic                   core_ack;
    logic                   core_load_request;
    logic [4:0]             core_status;
    logic [7:0]             held_address;
    logic [23:0]            held_data;

    pv_ring #(
        .NODE_ID(NODE_ID)
    ) u_ring (
        .rg_clk(rg_clk),
        .rg_rst_n(rg_rst_n),
        .scan_en(scan_en),
        .rg_in_valid(rg_in_valid),
        .rg_in_data(rg_in_data),
        .rg_out_valid(rg_out_valid),
        .rg_out_data(rg_out_data),
        .transfer_request(transfer_request),
        .load_grant(load_grant),
        .core_ack(core_ack),
        .core_load_request(core_load_request),
        .core_status(core_status),
        .held_address(held_address),
        .held_data(held_data)
    );

    logic                  step_valid;
    logic [2:0]            step_number;
    logic [9:0]            step_cycle;
    logic                  link_idle;
    logic [191:0]          step_vin;
    logic                  init_done;
    logic                  apply_busy;
    logic [7:0]            input_active;
    logic                  two_frames;
    logic                  frame_late;
    logic                  frame_error;
    logic                  frame_flags_clear;
    logic                  step_late;
    logic [23:0]           weight_step;
    logic [23:0]           frame_weight;
    logic                  refresh_start;
    logic [2:0]            refresh_input;
    logic                  refresh_next;
    logic [3:0][2:0]       refresh_types;
    logic                  refresh_busy;
    logic                  type_read_valid;
    logic                  type_read_next;
    logic [2:0]            type_read_index;
    logic [4:0][23:0]      type_read_data;
    logic [3:0][23:0]      applied_temps;
    logic [3:0][23:0]      next_temps;
    logic [7:0]            tile_cfg_valid;
    logic [39:0]           tile_cfg_addr;
    logic [191:0]          tile_cfg_data;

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

    // feeder
    logic         frame_read_valid;
    logic [2:0]   frame_read_input;
    logic         frame_read_slot;
    logic [5:0]   frame_read_word;
    logic         frame_read_data_valid;
    logic [63:0]  frame_read_data;
    logic [7:0]   tile_op_valid;
    logic [55:0]  tile_op_addr;
    logic [511:0] tile_op_data;

    pv_feeder u_feeder (
        .clk(clk),
        .rst_n(core_rst_n),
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
        .frame_weight(frame_weight),
        .two_frames(two_frames),
        .frame_read_valid(frame_read_valid),
        .frame_read_input(frame_read_input),
        .frame_read_slot(frame_read_slot),
        .frame_read_word(frame_read_word),
        .frame_read_data_valid(frame_read_data_valid),
        .frame_read_data(frame_read_data),
        .tile_op_valid(tile_op_valid),
        .tile_op_addr(tile_op_addr),
        .tile_op_data(tile_op_data)
    );

    // frame store
    pv_frame_store u_frame_store (
        .clk(clk),
        .rst_n(core_rst_n),
        .port_rst_n(rst_n),
        .scan_en(scan_en),
        .fs_tvalid(fs_tvalid),
        .fs_tready(fs_tready),
        .fs_tdata(fs_tdata),
        .fs_tlast(fs_tlast),
        .init_done(init_done),
        .step_valid(step_valid),
        .weight_step(weight_step),
        .flags_clear(frame_flags_clear),
        .weight(frame_weight),
        .two_frames(two_frames),
        .frame_late(frame_late),
        .frame_error(frame_error),
        .read_valid(frame_read_valid),
        .read_input(frame_read_input),
        .read_slot(frame_read_slot),
        .read_word(frame_read_word),
        .read_data_valid(frame_read_data_valid),
        .read_data(frame_read_data)
    );

    // link
    logic         result_valid;
    logic [383:0] result_data;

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

    // results and Norton sum
    logic [7:0]   res_valid;
    logic [15:0]  res_string;
    logic [191:0] res_current;
    logic [191:0] res_conductance;
    logic [7:0]   band_valid;
    logic [7:0]   band_last;
    logic [191:0] band_current;
    logic [191:0] band_conductance;

    pv_result_band u_result_band (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .res_valid(res_valid),
        .res_string(res_string),
        .res_current(res_current),
        .res_conductance(res_conductance),
        .band_valid(band_valid),
        .band_last(band_last),
        .band_current(band_current),
        .band_conductance(band_conductance)
    );

    pv_norton u_norton (
        .clk(clk),
        .rst_n(core_rst_n),
        .step_valid(centre_valid),
        .step_active(centre_active),
        .band_valid(band_valid),
        .band_last(band_last),
        .band_current(band_current),
        .band_conductance(band_conductance),
        .result_valid(result_valid),
        .result_data(result_data)
    );

    // tiles, west to east
    pv_tile u_tile0 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[15:0]),
        .scan_out(unused_tile_scan_out[15:0]),
        .step_valid(tile_step_valid[0]),
        .step_active(tile_step_active[0]),
        .step_vin(tile_step_vin[23:0]),
        .res_valid(res_valid[0]),
        .res_string(res_string[1:0]),
        .res_current(res_current[23:0]),
        .res_conductance(res_conductance[23:0]),
        .op_valid(tile_op_valid[0]),
        .op_addr(tile_op_addr[6:0]),
        .op_data(tile_op_data[63:0]),
        .cfg_valid(tile_cfg_valid[0]),
        .cfg_addr(tile_cfg_addr[4:0]),
        .cfg_data(tile_cfg_data[23:0])
    );

    pv_tile u_tile1 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[31:16]),
        .scan_out(unused_tile_scan_out[31:16]),
        .step_valid(tile_step_valid[1]),
        .step_active(tile_step_active[1]),
        .step_vin(tile_step_vin[47:24]),
        .res_valid(res_valid[1]),
        .res_string(res_string[3:2]),
        .res_current(res_current[47:24]),
        .res_conductance(res_conductance[47:24]),
        .op_valid(tile_op_valid[1]),
        .op_addr(tile_op_addr[13:7]),
        .op_data(tile_op_data[127:64]),
        .cfg_valid(tile_cfg_valid[1]),
        .cfg_addr(tile_cfg_addr[9:5]),
        .cfg_data(tile_cfg_data[47:24])
    );

    pv_tile u_tile2 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[47:32]),
        .scan_out(unused_tile_scan_out[47:32]),
        .step_valid(tile_step_valid[2]),
        .step_active(tile_step_active[2]),
        .step_vin(tile_step_vin[71:48]),
        .res_valid(res_valid[2]),
        .res_string(res_string[5:4]),
        .res_current(res_current[71:48]),
        .res_conductance(res_conductance[71:48]),
        .op_valid(tile_op_valid[2]),
        .op_addr(tile_op_addr[20:14]),
        .op_data(tile_op_data[191:128]),
        .cfg_valid(tile_cfg_valid[2]),
        .cfg_addr(tile_cfg_addr[14:10]),
        .cfg_data(tile_cfg_data[71:48])
    );

    pv_tile u_tile3 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[63:48]),
        .scan_out(unused_tile_scan_out[63:48]),
        .step_valid(tile_step_valid[3]),
        .step_active(tile_step_active[3]),
        .step_vin(tile_step_vin[95:72]),
        .res_valid(res_valid[3]),
        .res_string(res_string[7:6]),
        .res_current(res_current[95:72]),
        .res_conductance(res_conductance[95:72]),
        .op_valid(tile_op_valid[3]),
        .op_addr(tile_op_addr[27:21]),
        .op_data(tile_op_data[255:192]),
        .cfg_valid(tile_cfg_valid[3]),
        .cfg_addr(tile_cfg_addr[19:15]),
        .cfg_data(tile_cfg_data[95:72])
    );

    pv_tile u_tile4 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[79:64]),
        .scan_out(unused_tile_scan_out[79:64]),
        .step_valid(tile_step_valid[4]),
        .step_active(tile_step_active[4]),
        .step_vin(tile_step_vin[119:96]),
        .res_valid(res_valid[4]),
        .res_string(res_string[9:8]),
        .res_current(res_current[119:96]),
        .res_conductance(res_conductance[119:96]),
        .op_valid(tile_op_valid[4]),
        .op_addr(tile_op_addr[34:28]),
        .op_data(tile_op_data[319:256]),
        .cfg_valid(tile_cfg_valid[4]),
        .cfg_addr(tile_cfg_addr[24:20]),
        .cfg_data(tile_cfg_data[119:96])
    );

    pv_tile u_tile5 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[95:80]),
        .scan_out(unused_tile_scan_out[95:80]),
        .step_valid(tile_step_valid[5]),
        .step_active(tile_step_active[5]),
        .step_vin(tile_step_vin[143:120]),
        .res_valid(res_valid[5]),
        .res_string(res_string[11:10]),
        .res_current(res_current[143:120]),
        .res_conductance(res_conductance[143:120]),
        .op_valid(tile_op_valid[5]),
        .op_addr(tile_op_addr[41:35]),
        .op_data(tile_op_data[383:320]),
        .cfg_valid(tile_cfg_valid[5]),
        .cfg_addr(tile_cfg_addr[29:25]),
        .cfg_data(tile_cfg_data[143:120])
    );

    pv_tile u_tile6 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[111:96]),
        .scan_out(unused_tile_scan_out[111:96]),
        .step_valid(tile_step_valid[6]),
        .step_active(tile_step_active[6]),
        .step_vin(tile_step_vin[167:144]),
        .res_valid(res_valid[6]),
        .res_string(res_string[13:12]),
        .res_current(res_current[167:144]),
        .res_conductance(res_conductance[167:144]),
        .op_valid(tile_op_valid[6]),
        .op_addr(tile_op_addr[48:42]),
        .op_data(tile_op_data[447:384]),
        .cfg_valid(tile_cfg_valid[6]),
        .cfg_addr(tile_cfg_addr[34:30]),
        .cfg_data(tile_cfg_data[167:144])
    );

    pv_tile u_tile7 (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in[127:112]),
        .scan_out(unused_tile_scan_out[127:112]),
        .step_valid(tile_step_valid[7]),
        .step_active(tile_step_active[7]),
        .step_vin(tile_step_vin[191:168]),
        .res_valid(res_valid[7]),
        .res_string(res_string[15:14]),
        .res_current(res_current[191:168]),
        .res_conductance(res_conductance[191:168]),
        .op_valid(tile_op_valid[7]),
        .op_addr(tile_op_addr[55:49]),
        .op_data(tile_op_data[511:448]),
        .cfg_valid(tile_cfg_valid[7]),
        .cfg_addr(tile_cfg_addr[39:35]),
        .cfg_data(tile_cfg_data[191:168])
    );

endmodule
