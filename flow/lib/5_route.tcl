source flow/lib/design.tcl
source $design_flow/setup.tcl

load_stage_with_tree 5_1_groute

global_route -end_incremental
detailed_route -output_drc $design_dir/reports/5_route.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
check_placement
save_stage 5_route
count_route_violations 5_route

source $design_flow/eco.tcl
