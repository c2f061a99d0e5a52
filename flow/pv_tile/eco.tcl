# Setup and hold on the extracted wires. The start ceiling's shunt stage ends within a few picoseconds
# at placement and can fail once the wires are extracted, so setup is repaired again here and the
# touched nets are routed again. The incremental route starts before the extraction is read, since
# starting it puts the timing back on the global routes' estimate.
global_route -start_incremental
read_routed_parasitics 5_route
if {[llength [tool_options set_opt_config]]} {
    set_opt_config {*}[tool_options set_opt_config]
}
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
global_route -end_incremental
detailed_route -output_drc $design_dir/reports/5_route.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
check_placement
save_stage 5_route
count_route_violations 5_route

# timing of the repaired layout
read_routed_parasitics 5_route
report_stage 5_route
