source flow/lib/design.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source $design_flow/setup.tcl

load_stage 2_floorplan

# a first placement orders the scan chains by location
global_placement -density $place_density
set chains [dict create]
dict for {clock indices} $scan_plan {
    if {$indices eq "all"} {
        set indices [lsearch -all [port_bits $scan_in_port] *]
    }
    dict set chains $clock $indices
}
set stitched [stitch_scan_chains $chains $scan_in_port $scan_out_port $port_buffer $scan_avoid_last]

# timed placement of the stitched netlist, with a buffer at every port
global_placement -density $place_density -timing_driven -routability_driven
buffer_ports -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement

# chains that start and end beside their pins, on the flops placed there
if {[info exists scan_end_chains] && [llength $scan_end_chains]} {
    set moving [dict filter $stitched script {index entry} { expr {$index in $scan_end_chains} }]
    set moved [move_chain_ends $moving $scan_in_port $scan_out_port [concat $scan_end_exclude $scan_avoid_last]]
    write_chain_report [dict merge $stitched $moved]
}

report_stage 3_place
save_stage 3_place
