# register files, told apart by their instance names
set register_files [macro_insts fakeregfile_128x64]
set names [lmap inst $register_files { $inst getName }]
set state_file [lindex $register_files [lsearch -glob $names *state*]]
set op_file [lindex $register_files [lsearch -glob $names *op*]]
if {[llength $register_files] != 2 || $state_file eq "" || $op_file eq ""} {
    error "expected a state and an operating-point register file, found: $names"
}
set file_width [microns [[$op_file getMaster] getWidth]]

# die from the synthesized netlist
set least_width [expr {2 * ($file_width + $macro_halo) + $least_channel}]
lassign [core_rows_and_sites $site $utilization $aspect $layout_growth $scan_master $macro_halo $least_width] \
    rows sites site_width row_height
initialize_core $site $rows $sites $site_width $row_height $core_margin
source $::env(KIT_TRACKS)

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Register files stand upright in the south corners with their pins facing the lanes in the middle,
# the state file mirrored. Turned a quarter so that the pins face north, their M4 pins must be
# entered across the layer's direction, which the router could not do cleanly.
set file_bottom [expr {[microns [$core yMin]] + $macro_lift}]
set core_left [microns [$core xMin]]
set state_x [clear_of_straps $core_left $file_width 1 $power_straps M5 $core_left $strap_clearance]
set op_x [clear_of_straps [expr {[microns [$core xMax]] - $file_width}] 0 -1 $power_straps M5 $core_left $strap_clearance]
place_macro_on_tracks $state_file $state_x $file_bottom MY 1
place_macro_on_tracks $op_file $op_x $file_bottom R0 -1
foreach file [list $state_file $op_file] {
    macro_keepout $file $macro_halo
}

# pins: step_* and res_* north with clk between them, configuration, scan and reset south-west,
# operating points south-east above their register file
set width [microns [$die xMax]]
set middle [expr {$width / 2}]
place_pin -pin_name clk -layer $pin_layer -location [list $middle [microns [$die yMax]]] -force_to_die_boundary
set_io_pin_constraint -pin_names [ordered_ports {step_valid step_active step_vin}] \
    -region top:0-[expr {$middle - 1}] -group -order
set_io_pin_constraint -pin_names [ordered_ports {res_valid res_string res_current res_conductance}] \
    -region top:[expr {$middle + 1}]-$width -group -order
set_io_pin_constraint -pin_names [ordered_ports {rst_n scan_en scan_in scan_out cfg_valid cfg_addr cfg_data}] \
    -region bottom:0-$middle -group -order
set_io_pin_constraint -pin_names [ordered_ports {op_valid op_addr op_data}] \
    -region bottom:$middle-$width -group -order
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_spacing

# taps and power grid
place_taps $tap_master $tap_distance $macro_halo
build_power_grid $power_straps $power_connects $power_pin_layer $macro_power_straps $macro_power_connects $macro_halo
