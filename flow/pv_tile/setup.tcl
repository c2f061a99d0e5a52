# every stage
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set signal_layers M2-M5
set clock_layers M4-M5
set clock_wire_layer M5
set hold_margin 6

# floorplan
set site asap7sc7p5t
set utilization 0.68
set aspect 1.80
set layout_growth 1.02
set core_margin 1.08
set macro_halo 2.16
set macro_lift 0.54
set least_channel 14.0
set strap_clearance 1.0
set pin_layer M5
set pin_spacing 0.384
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20
set scan_master SDFHx1_ASAP7_75t_R
set scan_enable scan_en

# power grid, straps as {layer width spacing pitch offset}
set power_straps {
    {M5 0.12 0.072 5.4 0.300}
    {M6 0.288 0.096 5.4 0.513}
}
set power_connects {{M1 M2} {M2 M5} {M5 M6}}
set power_pin_layer M6
set abstract_open_layers {M6}
set macro_power_straps {
    {M5 0.12 0.072 2.7 1.0}
}
set macro_power_connects {{M4 M5} {M5 M6}}

# placement and scan, every chain on clk
set place_density 0.72
set place_setup_margin 0
set scan_in_port scan_in
set scan_out_port scan_out
set scan_plan {clk all}
set scan_avoid_last {}
set port_buffer BUFx2_ASAP7_75t_R

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_setup_margin 0

# routing
set route_adjustment 0.25
set route_setup_margin 0
set eco_setup_margin 5

# final
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
