read_routed_parasitics 5_route

# Setup and hold on the extracted wires. The ring's copies from the written set to the held set lose
# about 15 ps of hold between the global routes and extraction, more than the margin of the earlier
# repairs, and setup can lose as much on the long band nets.
global_route -start_incremental

# Case analysis holds scan_en in the functional constraints, which hides its slew from repair, and
# timing repair would strip the buffers of a net it takes as constant. The enable's tree to every
# scan flop and clock gate is repaired alone on the extracted wires, with the enable released and
# every other net held, and then held as it stands.
proc enable_tree_nets {port} {
    set nets {}
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $nets
}

set enable_nets [enable_tree_nets $scan_enable]
array set in_tree {}
foreach net $enable_nets {
    set in_tree($net) 1
}
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![info exists in_tree($net)]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin 25
set_case_analysis 0 [get_ports $scan_enable]
foreach net $held_nets {
    $net setDoNotTouch 0
}

set enable_nets [enable_tree_nets $scan_enable]
foreach net $enable_nets {
    $net setDoNotTouch 1
}
puts "scan enable tree: [llength $enable_nets] nets held"

# long band nets whose slew the extracted wires take over the limit
repair_design -slew_margin 10

# Earlier timing repair can take out the buffer behind an input port. Each data input gets its
# buffer back, and every port buffer is held from here on.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        lappend port_buffers [[[lindex $loads 0] getInst] getName]
    } else {
        lappend port_buffers [[insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer] getName]
    }
}
set_dont_touch [get_cells $port_buffers]

# The last paths to close are port paths into the tiles, where the repair weighs a few more cells
# against a few picoseconds and stops; here the area counts for little.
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
