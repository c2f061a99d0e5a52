source flow/lib/design.tcl
source flow/lib/clock_gates.tcl
source $design_flow/setup.tcl

load_stage 3_place
source $design_flow/clock.tcl

# port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_stage 4_cts
report_clock_skew > $design_dir/reports/4_cts.skew.rpt
save_stage 4_cts
