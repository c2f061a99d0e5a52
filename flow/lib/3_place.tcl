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
stitch_scan_chains $chains $scan_in_port $scan_out_port $port_buffer $scan_avoid_last

# timed placement of the stitched netlist, with a buffer at every port
global_placement -density $place_density -timing_driven -routability_driven
buffer_ports -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement

report_stage 3_place
save_stage 3_place
