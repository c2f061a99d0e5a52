# abstract views of a finished block: the LEF, or the Liberty of one corner (VIEW_CORNER), each in
# a session of its own, since a session with several corners gives every view the slow arcs
source flow/lib/design.tcl
source $design_flow/setup.tcl
file mkdir $design_dir/views

set corner $::env(VIEW_CORNER)
read_libraries [expr {$corner eq "lef" ? "slow" : $corner}]
read_db $design_dir/6_final.odb

if {$corner eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $design_dir/views/$design.lef
} else {
    set ::clock_tree_built 1
    read_constraints $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    read_routed_parasitics views_$corner 6_final
    set kit [dict get $kit_corners $corner]
    write_timing_model -library_name ${design}_$kit -corner $corner $design_dir/views/${design}_$kit.lib
}
