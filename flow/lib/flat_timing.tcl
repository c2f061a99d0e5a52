# flat timing of pv_engine with each tile's own netlist and SPEF, one mode and corner a session;
# FLAT_TILE_MODEL=view puts the tile's Liberty view in its place, as the top's own flow has it

source flow/pv_engine/setup.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set kit [dict get {slow SS fast FF} $corner]
set tile_model [setting FLAT_TILE_MODEL netlist]
if {$tile_model ni {netlist view}} {
    error "FLAT_TILE_MODEL is netlist or view, not $tile_model"
}
set out [setting FLAT_OUT [expr {$tile_model eq "view" ? "build/flat/views/${mode}_$corner" : "build/flat/${mode}_$corner"}]]
file mkdir $out
file delete -force $out/summary.rpt

set top_netlist [setting FLAT_TOP_NETLIST build/pv_engine/6_final.v]
set top_spef [setting FLAT_TOP_SPEF build/pv_engine/6_final.spef]
set tile_netlist [setting FLAT_TILE_NETLIST build/pv_tile/6_final.v]
set tile_spef [setting FLAT_TILE_SPEF build/pv_tile/6_final.spef]
set tile_lef [setting FLAT_TILE_LEF build/pv_tile/views/pv_tile.lef]
set tile_lib [setting FLAT_TILE_LIB build/pv_tile/views/pv_tile_$kit.lib]
set sdc [setting FLAT_SDC constraints/pv_engine.$mode.sdc]
set started [clock milliseconds]

# libraries of this corner only
set kit_dir $::env(PLATFORM_DIR)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $kit_dir/lef/fakeram_256x64.lef $kit_dir/lef/fakeregfile_128x64.lef] {
    read_lef $lef
}
foreach lib [concat $::env(LIBS_$kit) $kit_dir/lib/NLDM/fakeram_256x64.lib $kit_dir/lib/NLDM/fakeregfile_128x64.lib] {
    read_liberty $lib
}

# netlists
# The tile's final netlist holds its fill and tap cells, which have no Liberty view and are left
# out of timing with a warning each.
if {$tile_model eq "view"} {
    read_lef $tile_lef
    read_liberty $tile_lib
    read_verilog $top_netlist
    link_design pv_engine
} else {
    read_verilog $top_netlist
    read_verilog $tile_netlist
    link_design -hier pv_engine
}

set tiles {}
for {set t 0} {$t < $tile_count} {incr t} {
    set name [format $tile_pattern $t]
    if {![llength [get_cells -quiet $name]]} {
        error "$name is not an instance of the linked top"
    }
    lappend tiles $name
}

# parasitics
read_spef $top_spef
if {$tile_model eq "netlist"} {
    foreach tile $tiles {
        read_spef -path $tile $tile_spef
    }
}

# constraints, as the stage reports read them once the tree is built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The register files inside the tiles have a typical view only. The tile's constraints give them
# twice the derate, which the top's constraints can't name, so it is set here again.
if {$tile_model eq "netlist"} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
}
set loaded [clock milliseconds]

# sequential cells by level: registers, clock gates and memories
set top_cells {}
foreach tile $tiles {
    set tile_cells($tile) {}
}
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
foreach cell [concat [all_registers -cells] $clock_gates] {
    set name [get_full_name $cell]
    if {[regexp {^([^/]+)(/|$)} $name -> head] && [info exists tile_cells($head)]} {
        if {$tile_model eq "netlist"} {
            lappend tile_cells($head) $cell
        }
    } else {
        lappend top_cells $cell
    }
}
if {$tile_model eq "view"} {
    foreach tile $tiles {
        set tile_cells($tile) [get_cells $tile]
    }
}

# the tiles' boundary: hierarchical pins in the flat netlist, the view's pins otherwise
set tile_inputs {}
set tile_outputs {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_cells $tile]] {
        if {[regexp {/clk$} [get_full_name $pin]]} continue
        if {[get_property $pin direction] eq "input"} {
            lappend tile_inputs $pin
        } else {
            lappend tile_outputs $pin
        }
    }
}

# path classes: register to register by level, and the port paths apart, since their budgets count
# from the mean clock arrival of every register the session sees
set classes [dict create \
    top_to_tile [list -from $top_cells -through $tile_inputs] \
    tile_to_top [list -through $tile_outputs -to $top_cells] \
    tile_to_tile [list -through $tile_outputs -through $tile_inputs] \
    top_to_top [list -from $top_cells -to $top_cells] \
    from_ports [list -from [all_inputs]] \
    to_ports [list -to [all_outputs]]]

proc worst_path {delay options} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$options]
    if {![llength $ends]} {
        return none
    }
    set end [lindex $ends 0]
    format "%.1f %s %s" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

proc report_paths {delay options file {count 5}} {
    set fields [expr {$delay eq "max" ? {-fields {slew cap fanout}} : {}}]
    report_checks -path_delay $delay -group_path_count $count -format full_clock_expanded {*}$fields \
        -digits 1 {*}$options >> $file
}

# clock arrival: midway between early and late, as the port budgets take it
proc mean_arrival {pins} {
    if {![llength $pins]} {
        return none
    }
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    }
    format %.1f [expr {$sum / [llength $pins]}]
}

# Some timers keep no arrival on a hierarchical pin and give an infinite one, which is written as
# none rather than failing the session.
proc arrivals {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]
            || abs($late) > 1e9 || abs($early) > 1e9} {
        return "none none none"
    }
    format "%.1f %.1f %.1f" [expr {($late + $early) / 2}] $late $early
}

set summary {}
lappend summary "mode $mode" "corner $corner" "tile_model $tile_model"

# whole design
lappend summary [format "setup_wns_ps %.1f" [worst_slack -max]]
lappend summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
lappend summary [format "hold_wns_ps %.1f" [worst_slack -min]]
lappend summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
lappend summary "endpoints [sta::endpoint_count]"
lappend summary "setup_violations [sta::endpoint_violation_count max]"
lappend summary "hold_violations [sta::endpoint_violation_count min]"
foreach {check delay} {setup max hold min} {
    set file $out/worst.$check.rpt
    file delete -force $file
    report_paths $delay {} $file 10
}

# by class; inside a tile is taken tile by tile
foreach {check delay} {setup max hold min} {
    dict for {class options} $classes {
        set file $out/$class.$check.rpt
        file delete -force $file
        lappend summary "${check}_$class [worst_path $delay $options]"
        report_paths $delay $options $file
    }
    set file $out/inside_tile.$check.rpt
    file delete -force $file
    set worst none
    foreach tile $tiles {
        if {$tile_model eq "view"} break
        set options [list -from $tile_cells($tile) -to $tile_cells($tile)]
        set path [worst_path $delay $options]
        lappend summary "${check}_inside_$tile $path"
        if {$path ne "none" && ($worst eq "none" || [lindex $path 0] < [lindex $worst 0])} {
            set worst $path
        }
        report_paths $delay $options $file 2
    }
    lappend summary "${check}_inside_tile $worst"
}

# clock: the port budgets' reference and the registers' mean arrival by level
set reference [at_mean_arrival clk]
set at [lsearch $reference -reference_pin]
if {$at >= 0} {
    set reference_pin [lindex $reference $at+1]
    lappend summary "clock_reference [get_full_name $reference_pin] [arrivals $reference_pin]"
} else {
    lappend summary "clock_reference none"
}
set clock_pins [all_registers -clock_pins -rise_clock clk -edge_triggered]
set top_clock_pins {}
foreach tile $tiles {
    set tile_clock_pins($tile) {}
}
foreach pin $clock_pins {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {[regexp {^([^/]+)/} [get_full_name $cell] -> head] && [info exists tile_clock_pins($head)]} {
        lappend tile_clock_pins($head) $pin
    } else {
        lappend top_clock_pins $pin
    }
}
lappend summary "clock_mean_top_ps [mean_arrival $top_clock_pins]"
lappend summary "clock_mean_rg_clk_ps [mean_arrival [all_registers -clock_pins -rise_clock rg_clk -edge_triggered]]"
foreach tile $tiles {
    lappend summary "clock_pin_${tile}_ps [arrivals [get_pins $tile/clk]]"
    lappend summary "clock_mean_${tile}_ps [mean_arrival $tile_clock_pins($tile)]"
}

# endpoints that no clock or exception times
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
set unconstrained 0
set report [open $out/unconstrained.rpt]
foreach line [split [read $report] "\n"] {
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
        incr unconstrained $count
    }
}
close $report
lappend summary "unconstrained_endpoints $unconstrained"

# Every driver with a load must have parasitics. Outputs left open or on a net without a load (a full
# adder's unused carry) have none in the SPEF and are counted apart.
report_parasitic_annotation -report_unannotated > $out/unannotated.rpt
set unloaded 0
set loaded_drivers {}
set report [open $out/unannotated.rpt]
foreach line [split [read $report] "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        lappend loaded_drivers $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
            && [llength [get_ports -quiet -of_objects $net]] == 0)} {
        incr unloaded
    } else {
        lappend loaded_drivers $name
    }
}
close $report
lappend summary "unannotated_unloaded_drivers $unloaded"
lappend summary "unannotated_loaded_drivers [llength $loaded_drivers]"
foreach name [lrange $loaded_drivers 0 9] {
    lappend summary "unannotated_driver $name"
}

lappend summary [format "load_s %.1f" [expr {($loaded - $started) / 1000.0}]]
lappend summary [format "analysis_s %.1f" [expr {([clock milliseconds] - $loaded) / 1000.0}]]
set file [open $out/summary.rpt w]
puts $file [join $summary "\n"]
close $file
puts "flat timing $mode $corner ($tile_model): [join [lrange $summary 3 9] {, }]"
