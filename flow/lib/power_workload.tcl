# power of one workload window on the routed top and tiles; scripts/power_workloads.py sets the inputs

# typical corner
foreach lib [concat $::env(LIBS_TT) $::env(POWER_MEMORY_LIBS)] {
    read_liberty $lib
}

# both levels, linked flat
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design pv_engine
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# parasitics, the top's own and then the tile's in every tile
read_spef $::env(POWER_TOP_SPEF)
set tiles [get_cells -filter "ref_name == pv_tile" *]
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
}

# activity of the window
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
set report_path $::env(POWER_REPORT)
report_activity_annotation > $report_path.annotation

set annotation [open $report_path.annotation]
set annotated 0
set pins 0
foreach line [split [read $annotation] "\n"] {
    if {[regexp {^(\w+)\s+(\d+)$} [string trim $line] -> source count]} {
        incr pins $count
        if {$source ne "unannotated"} {
            incr annotated $count
        }
    }
}
close $annotation
if {!$pins} {
    puts "power: no pin counts in $report_path.annotation"
    exit 1
}
set share [expr {double($annotated) / $pins}]

report_power -digits 4 > $report_path.groups

# each tile, each memory and the groups
set scene [sta::cmd_scene]
proc summed_power {cells} {
    set sum {0.0 0.0 0.0 0.0}
    foreach cell $cells {
        set sum [lmap total $sum part [sta::instance_power $cell $::scene] {expr {$total + $part}}]
    }
    return $sum
}

set out [open $report_path w]
puts $out [format "annotated_pins %d %d %.4f" $annotated $pins $share]
foreach tile $tiles {
    set name [get_full_name $tile]
    set leaves [get_cells $name/*]
    puts $out [format "tile %s %d %s" $name [llength $leaves] [summed_power $leaves]]
}
foreach memory [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
    puts $out [format "memory %s %s %s" [get_full_name $memory] [get_property $memory ref_name] \
        [summed_power [list $memory]]]
}
set groups [sta::design_power $scene]
foreach group {total sequential combinational clock macro pad} {
    puts $out "group $group [lrange $groups 0 3]"
    set groups [lrange $groups 4 end]
}
close $out

# A pin left without activity of its own takes a default, which would hide a scope or name
# mismatch between the activity file and the netlist, so a low share fails the run.
set least_annotated $::env(POWER_LEAST_ANNOTATED)
if {$share < $least_annotated} {
    puts [format "power: %.1f%% of pins annotated, below %.1f%%" [expr {100 * $share}] [expr {100 * $least_annotated}]]
    exit 1
}
