read_routed_parasitics 5_route

# Setup and hold on the extracted wires. The ring's copies from the written set to the held set lose
# about 15 ps of hold between the global routes and extraction, more than the margin of the earlier
# repairs, and setup can lose as much on the long band nets.
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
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
