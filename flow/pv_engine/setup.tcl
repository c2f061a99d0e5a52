# every stage
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set signal_layers M2-M7
set clock_layers M4-M7
set clock_wire_layer M5
set hold_margin 6

# floorplan
set site asap7sc7p5t
set utilization 0.62
set layout_growth 1.14
set core_margin 1.08
set macro_halo 1.08
set tile_master pv_tile
set tile_pattern u_tile%d
set tile_count 8
set tile_channel 2.16
set memory_master fakeram_256x64
set memory_gap 2.16
set strap_clearance 1.0
set band_strip_rows 4
# name prefixes of the band registers of pair %d, as the database spells them, and their strip
set band_registers {
    {u_bcast.g_pair\[%d\].band_} north
    {u_result_band.g_pair\[%d\].} north
    {u_feeder.u_op_band.g_pair\[%d\].band_} south
    {u_cfg.u_cfg_band.g_pair\[%d\].band_} south
}
set least_logic_width 40.0
set pin_layer M5
set pin_spacing 0.192
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20
set scan_master SDFHx1_ASAP7_75t_R
set scan_enable scan_en
set port_buffer BUFx2_ASAP7_75t_R
set tile_chains 16

# power grid, straps as {layer width spacing pitch offset}
# M5 straps of twice the tile's width and two M8 and M9 straps a net every 10.8 um hold the drop of
# the placed top under 2% (ir.tcl), where single ones reached 2.4%. Straps of M8 and M9 as long as the
# die need 1.0 um to their neighbours, which sets their pitch.
set rail_straps {
    {M5 0.216 0.072 5.4 0.300}
    {M6 0.288 0.096 5.4 0.513}
}
set rail_connects {{M1 M2} {M2 M5} {M5 M6}}
set mesh_straps {
    {M7 0.544 0.256 10.08 2.0}
    {M8 1.6 1.0 5.4 2.0}
    {M9 1.6 1.0 5.4 2.0}
}
set memory_straps {
    {M5 0.12 0.072 2.7 1.0}
}
set tile_power_layer M6
set memory_connects {{M4 M5} {M5 M6}}

# drop estimate on the placed top: bumps of each net on a square pitch, the tile's power from its own
# layout at the typical corner with the default activity, the memory's from the specification
set bump_pitch 50.0
set bump_pad 16.0
set tile_power_mw 103.0
set memory_power_mw 3.0

# placement and scan: chains 0 to 127 run through the tiles, 128 to 137 hold the top's clk flops, 138 to 143 its rg_clk flops
set place_density 0.72
set place_setup_margin 20
set scan_in_port scan_in
set scan_out_port scan_out
set scan_plan {clk {128 129 130 131 132 133 134 135 136 137} rg_clk {138 139 140 141 142 143}}
set scan_avoid_last {*_sync.stage1*}
# the top's own chains start and end beside their pins, on the hub's registers, never on a band register
set scan_end_chains {128 129 130 131 132 133 134 135 136 137 138 139 140 141 142 143}
set scan_end_exclude {u_bcast.g_pair* u_result_band.g_pair* u_feeder.u_op_band.g_pair* u_cfg.u_cfg_band.g_pair*}

# clock tree
set clock_trunk_buffer BUFx12f_ASAP7_75t_L
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_repeater_distance 130
set memory_clock_levels 1
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_stages 4
set clock_balance_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_setup_margin 15

# routing
set route_adjustment 0.25
# Sign-off's extraction reads the long band nets up to 18 ps slower than the estimate on global
# routes, so the repair there keeps 25 ps in hand.
set route_setup_margin 25
set eco_setup_margin 20
set port_skew_target 30
set port_skew_passes 2
set port_hold_margin 20
set port_hold_output_margin 40
set parasitics_extractor open

# final
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
