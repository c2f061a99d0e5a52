source flow/lib/design.tcl
source $design_flow/setup.tcl

load_stage_with_tree 4_cts

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $design_dir/reports/5_1_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_groute_before_repair

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement

report_stage 5_1_groute
save_stage 5_1_groute
