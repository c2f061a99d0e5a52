# reading, loading and saving a design between stages; DESIGN, DESIGN_DIR, DESIGN_FLOW and
# DESIGN_SDC come from the make flow

set design $::env(DESIGN)
set design_dir $::env(DESIGN_DIR)
set design_flow $::env(DESIGN_FLOW)
file mkdir $design_dir/reports

# setup is repaired at the slow corner and hold at the fast one
set kit_corners {slow SS typical TT fast FF}

proc read_libraries {{corners {slow fast}}} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    define_corners {*}$corners
    foreach corner $corners {
        set kit [dict get $::kit_corners $corner]
        foreach lib [concat $::env(LIBS_$kit) $::env(MACRO_LIBS_$kit)] {
            read_liberty -corner $corner $lib
        }
    }
}

# options of the layout tool's own, from the hook under tools/
proc tool_options {command} {
    if {[info exists ::tool_options($command)]} {
        return $::tool_options($command)
    }
    return {}
}

proc read_constraints {{sdc ""}} {
    if {$sdc eq ""} {
        set sdc $::env(DESIGN_SDC)
    }
    read_sdc $sdc
    source $::env(KIT_RC)
    set_wire_rc -clock -layer $::clock_wire_layer
    set_dont_use $::dont_use
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal $::signal_layers -clock $::clock_layers
    }
    if {[info exists ::env(LAYOUT_HOOK)]} {
        source $::env(LAYOUT_HOOK)
    }
}

proc read_design {} {
    read_libraries slow
    read_verilog $::design_dir/1_synth.v
    link_design $::design
    read_constraints
}

proc load_stage {stage} {
    read_libraries
    read_db $::design_dir/$stage.odb
    read_constraints
}

# the clock tree exists from 4_cts on: port budgets then count from the registers' mean arrival
proc load_stage_with_tree {stage} {
    read_libraries
    read_db $::design_dir/$stage.odb
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}

proc save_stage {stage} {
    write_db $::design_dir/$stage.odb
    write_def $::design_dir/$stage.def
}

proc report_stage {stage} {
    set prefix $::design_dir/reports/$stage
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $prefix.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
    set summary [open $prefix.summary.rpt w]
    puts $summary [format "wns_ps %.1f" [worst_slack -max]]
    puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
    puts $summary [format "hold_ps %.1f" [worst_slack -min]]
    puts $summary [format "cell_area_um2 %.1f" [cell_area]]
    puts $summary [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
    close $summary
    puts "$stage: [exec cat $prefix.summary.rpt]"
}

# standard-cell area, taps included, macros left out
proc cell_area {} {
    set block [ord::get_db_block]
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    expr {double($area) / $dbu / $dbu}
}

# parasitics of the routed wires; save the stage first, since extraction drops the router's patches
proc read_routed_parasitics {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
    write_spef $::design_dir/$name.spef
    read_spef $::design_dir/$name.spef
}
