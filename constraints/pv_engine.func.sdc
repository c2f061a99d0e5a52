# times in ps, capacitance in fF

# clocks
create_clock -name clk -period 833.3 [get_ports clk]
create_clock -name rg_clk -period 10000 [get_ports rg_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk rg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk rg_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the frame memories come with a typical view only, so they carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# scan_en is held low in functional mode; shifting is timed in the shift mode at 100 MHz
set_case_analysis 0 [get_ports scan_en]

# port electrical
set link_inputs [get_ports {lk_in_valid lk_in_data[*] lk_out_ready}]
set link_outputs [get_ports {lk_in_ready lk_out_valid lk_out_data[*]}]
set frame_inputs [get_ports {fs_tvalid fs_tdata[*] fs_tlast}]
set frame_outputs [get_ports fs_tready]
set ring_inputs [get_ports {rg_rst_n rg_in_valid rg_in_data[*]}]
set ring_outputs [get_ports {rg_out_valid rg_out_data[*]}]

# chains 0 to 137 shift on clk (the tiles' and the top's own), 138 to 143 on rg_clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 138} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set ring_scan_inputs [get_ports {scan_in[138] scan_in[139] scan_in[140] scan_in[141] scan_in[142] scan_in[143]}]
set ring_scan_outputs [get_ports {scan_out[138] scan_out[139] scan_out[140] scan_out[141] scan_out[142] scan_out[143]}]

if {![info exists ::sdc_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst_n}]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $link_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $frame_inputs
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports rg_clk]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ring_inputs
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in[*]}]
}
set_load 10 [all_outputs]
set_max_transition 200 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival rg_clk]

# converter-solver link, north edge
set_input_delay {*}$core_outside -max 330 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 330 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# core reset, north edge centre
# rst_n also drops lk_in_ready and fs_tready in the cycle it falls, and fs_tready leaves from the south
# edge, so the reset register outside must sit within 200 ps of the pin.
set_input_delay {*}$core_outside -max 200 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]

# frame stream, south edge
set_input_delay {*}$core_outside -max 375 $frame_inputs
set_input_delay {*}$core_outside -min 0 $frame_inputs
set_output_delay {*}$core_outside -max 375 $frame_outputs
set_output_delay {*}$core_outside -min 0 $frame_outputs

# register ring, south edge
set_input_delay {*}$ring_outside -max 4500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan ports, south edge: idle in this mode, but still timed on the clock of their chains
set_input_delay {*}$core_outside -max 200 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 200 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 200 $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0 $ring_scan_inputs
set_output_delay {*}$ring_outside -max 200 $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0 $ring_scan_outputs

# crossings between clk and rg_clk
set core_sync_inputs [get_pins u_cfg.*_sync.stage1*/D]
set ring_sync_inputs [get_pins u_ring.*_sync.stage1*/D]
set held_set [get_cells u_ring.held_*]

# The ring's request and grant levels enter the core's synchronizer. The bound of one core period keeps the
# level from arriving later than the synchronizer allows for, and the unrelated clocks have no hold relation.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks rg_clk] -to $core_sync_inputs
set_false_path -hold -from [get_clocks rg_clk] -to $core_sync_inputs

# The core's handshake and status levels enter the ring's synchronizers, bounded the same way.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks clk] -to $ring_sync_inputs
set_false_path -hold -from [get_clocks clk] -to $ring_sync_inputs

# The core reads the held set only while the synchronized grant shows it standing still, two or more core
# cycles after it last changed. One core period bounds the skew between its bits.
set_max_delay 833.3 -ignore_clock_latency -from $held_set -to [get_clocks clk]
set_false_path -hold -from $held_set -to [get_clocks clk]
