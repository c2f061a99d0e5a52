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

# Object queries are watched while the constraints are read, so that a pattern that matches
# nothing is reported rather than left as a warning in the log. A query with -quiet is taken as
# meant to come back empty.
set object_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
set unmatched_constraints {}

proc note_unmatched {command words} {
    set flags {}
    set patterns {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word in {-quiet -of_objects}} {
            return
        } elseif {$word in {-filter -hsc}} {
            lappend flags $word [lindex $words [incr i]]
        } elseif {[string match -* $word]} {
            lappend flags $word
        } else {
            lappend patterns {*}$word
        }
    }
    foreach pattern $patterns {
        if {![llength [::unwatched_$command -quiet {*}$flags $pattern]]} {
            lappend ::unmatched_constraints "$command $pattern"
        }
    }
}

proc watch_object_queries {on} {
    foreach command $::object_queries {
        if {$on} {
            rename ::$command ::unwatched_$command
            proc ::$command {args} [string map [list COMMAND $command] {
                note_unmatched COMMAND $args
                uplevel 1 [list ::unwatched_COMMAND {*}$args]
            }]
        } else {
            rename ::$command {}
            rename ::unwatched_$command ::$command
        }
    }
}

proc read_constraints {{sdc ""}} {
    if {$sdc eq ""} {
        set sdc $::env(DESIGN_SDC)
    }
    set ::unmatched_constraints {}
    watch_object_queries 1
    set failed [catch {read_sdc $sdc} message options]
    watch_object_queries 0
    if {$failed} {
        return -options $options $message
    }
    set ::unmatched_constraints [lsort -unique $::unmatched_constraints]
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
    report_faults $stage
}

# Counts of what the flow gate fails on, one figure a line in $stage.checks.rpt, with the
# names behind each count in a report of its own.
proc report_faults {stage} {
    set prefix $::design_dir/reports/$stage

    check_setup -verbose > $prefix.check_setup.rpt
    set unconstrained 0
    set unclocked 0
    set report [open $prefix.check_setup.rpt]
    foreach line [split [read $report] "\n"] {
        if {![regexp {^Warning: There (?:is|are) (\d+) (.*)$} $line -> count what]} continue
        if {[regexp {unclocked|multiple clocks} $what]} {
            incr unclocked $count
        } else {
            incr unconstrained $count
        }
    }
    close $report

    write_lines $prefix.sdc_unmatched.rpt $::unmatched_constraints

    file delete -force $prefix.placement.rpt
    set placement 0
    if {[catch {check_placement -verbose -report_file_name $prefix.placement.rpt}]} {
        set placement 1
        if {[file exists $prefix.placement.rpt]} {
            set report [open $prefix.placement.rpt]
            set placement [expr {max(1, [regexp -all {"sources"} [read $report]])}]
            close $report
        }
    }

    set macros [macro_faults]
    write_lines $prefix.macros.rpt $macros
    set supply [unconnected_supply_pins]
    write_lines $prefix.supply.rpt $supply

    set checks [open $prefix.checks.rpt w]
    puts $checks "unconstrained_endpoints $unconstrained"
    puts $checks "unclocked_registers $unclocked"
    puts $checks "unmatched_constraints [llength $::unmatched_constraints]"
    puts $checks "placement_faults $placement"
    puts $checks "macro_faults [llength $macros]"
    puts $checks "unconnected_supply_pins [llength $supply]"
    if {[info exists ::route_violations]} {
        puts $checks "route_violations $::route_violations"
    }
    close $checks
}

proc write_lines {path lines} {
    set file [open $path w]
    foreach line $lines {
        puts $file $line
    }
    close $file
}

proc box_corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc corners_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Macros must be placed and fixed inside the core, clear of each other and of every cell, and
# each of their supply pins must have a via of its net on it.
proc macro_faults {} {
    set block [ord::get_db_block]
    lassign [box_corners [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
    set macros {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![$inst isPlaced]} {
            lappend faults "$name not placed"
            continue
        }
        if {![$inst isFixed]} {
            lappend faults "$name placed but not fixed"
        }
        set corners [box_corners [$inst getBBox]]
        lassign $corners x0 y0 x1 y1
        if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
            lappend faults "$name outside the core"
        }
        dict for {other other_corners} $macros {
            if {[corners_overlap $corners $other_corners]} {
                lappend faults "$name overlaps macro $other"
            }
        }
        dict set macros $name $corners
        foreach fault [macro_supply_faults $inst] {
            lappend faults $fault
        }
    }
    if {![dict size $macros]} {
        return $faults
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set corners [box_corners [$inst getBBox]]
        dict for {name macro_corners} $macros {
            if {[corners_overlap $corners $macro_corners]} {
                lappend faults "$name overlaps cell [$inst getName]"
            }
        }
    }
    return $faults
}

proc macro_supply_faults {macro} {
    set faults {}
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [box_corners [$iterm getBBox]]
        set reached 0
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia] && [corners_overlap [box_corners $shape] $pin]} {
                    set reached 1
                    break
                }
            }
            if {$reached} break
        }
        if {!$reached} {
            lappend faults "[$macro getName]/[[$iterm getMTerm] getName] has no via of [$net getName] on it"
        }
    }
    return $faults
}

# every supply pin of every instance, fill and taps included, on a net of its own kind
proc unconnected_supply_pins {} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $faults
}

# The router's own check on the wires as saved, since extraction later drops its patches. The
# count goes into the checks report of the stage.
proc count_route_violations {stage} {
    set prefix $::design_dir/reports/$stage
    drt::check_drc -output_file $prefix.route_drc.rpt
    set category [[ord::get_db_block] findMarkerCategory DRC]
    set ::route_violations [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
    puts "router DRC of $stage: $::route_violations violations"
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
# Parasitics of the routed wires of a saved stage. With parasitics_extractor set to open, they come
# from the open extractor run on the stage's DEF with the kit's via resistances, as sign-off extracts
# them: the router's own extractor spreads a long wire's coupling along it, where sign-off lumps it at
# the far end, and read the long band nets of the top up to 18 ps faster.
proc read_routed_parasitics {name {stage ""}} {
    if {[info exists ::parasitics_extractor] && $::parasitics_extractor eq "open"} {
        if {$stage eq ""} {
            set stage $name
        }
        set ::env(RCX_DEF) $::design_dir/$stage.def
        set ::env(RCX_SPEF) $::design_dir/$name.spef
        exec $::env(OPENROAD) -no_splash -no_init -threads 1 -exit flow/lib/rcx.tcl >& $::design_dir/$name.rcx.log
    } else {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
        write_spef $::design_dir/$name.spef
    }
    read_spef $::design_dir/$name.spef
}
