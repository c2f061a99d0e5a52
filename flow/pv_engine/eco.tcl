# timing on the extracted wires; repairs that change the layout go here, followed by an
# incremental route and save_stage 5_route
read_routed_parasitics 5_route
report_stage 5_route
