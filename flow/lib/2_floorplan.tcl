source flow/lib/design.tcl
source flow/lib/floorplan.tcl
source flow/lib/pdn.tcl
source flow/lib/scan.tcl
source $design_flow/setup.tcl

read_design
source $design_flow/floorplan.tcl

swap_scan_flops $scan_enable

report_stage 2_floorplan
save_stage 2_floorplan
