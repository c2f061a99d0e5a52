source flow/lib/design.tcl
source $design_flow/setup.tcl

load_stage_with_tree 5_route

filler_placement $fill_cells
global_connect
check_placement
save_stage 6_final
write_verilog $design_dir/6_final.v
count_route_violations 6_final

read_routed_parasitics 6_final
report_stage 6_final
