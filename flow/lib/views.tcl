# abstract views of a finished block: the LEF, or the Liberty of one corner (VIEW_CORNER), each in
# a session of its own, since a session with several corners gives every view the slow arcs
source flow/lib/design.tcl
source $design_flow/setup.tcl
file mkdir $design_dir/views

set corner $::env(VIEW_CORNER)
read_libraries [expr {$corner eq "lef" ? "slow" : $corner}]
read_db $design_dir/6_final.odb

if {$corner eq "lef"} {
    set lef $design_dir/views/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # A layer that carries only the supply straps is left open between them, since the straps stand in
    # the abstract as the supply pins' shapes and the parent can route across the block there.
    if {[info exists abstract_open_layers] && [llength $abstract_open_layers]} {
        set top_signal [string range [lindex [split $signal_layers -] end] 1 end]
        foreach layer $abstract_open_layers {
            if {[string range $layer 1 end] <= $top_signal} {
                error "$layer carries signal wires ($signal_layers) and cannot be left open"
            }
        }
        set file [open $lef]
        set lines [split [read $file] \n]
        close $file
        set kept {}
        set in_obstruction 0
        set skipping 0
        foreach line $lines {
            set words [string trim $line]
            if {$words eq "OBS"} {
                set in_obstruction 1
            } elseif {$in_obstruction && $words eq "END"} {
                set in_obstruction 0
                set skipping 0
            } elseif {$in_obstruction && [regexp {^LAYER\s+(\S+)} $words -> layer]} {
                set skipping [expr {$layer in $abstract_open_layers}]
            }
            if {!$skipping} {
                lappend kept $line
            }
        }
        set file [open $lef w]
        puts -nonewline $file [join $kept \n]
        close $file
    }
} else {
    set ::clock_tree_built 1
    read_constraints $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    read_routed_parasitics views_$corner 6_final
    set kit [dict get $kit_corners $corner]
    write_timing_model -library_name ${design}_$kit -corner $corner $design_dir/views/${design}_$kit.lib

    # The registers' mean clock arrival behind each clock pin, early and late, which the Liberty's
    # clock tree paths give only as the earliest and the latest register. The parent's tree is
    # balanced against it.
    set lines {}
    foreach clock [all_clocks] {
        set pins [all_registers -clock_pins -rise_clock $clock -edge_triggered]
        set late 0.0
        set early 0.0
        foreach pin $pins {
            set late [expr {$late + [get_property $pin arrival_max_rise]}]
            set early [expr {$early + [get_property $pin arrival_min_rise]}]
        }
        set count [llength $pins]
        if {$count} {
            lappend lines [format "%s registers %d late_ps %.1f early_ps %.1f" [get_name $clock] $count \
                [expr {$late / $count}] [expr {$early / $count}]]
        }
    }
    set file [open $design_dir/views/${design}_$kit.clock w]
    puts $file [join $lines \n]
    close $file
}
