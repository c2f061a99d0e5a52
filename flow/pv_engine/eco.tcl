# Setup and hold on the extracted wires. The ring's copies from the written set to the held set lose
# about 15 ps of hold between the global routes and extraction, more than the margin of the earlier
# repairs, and setup can lose as much on the long band nets. The incremental route starts before the
# extraction is read, since starting it puts the timing back on the global routes' estimate.
global_route -start_incremental
read_routed_parasitics 5_route

# Case analysis holds scan_en in the functional constraints, which hides its slew from repair, and
# timing repair would strip the buffers of a net it takes as constant. The enable's tree to every
# scan flop and clock gate is repaired alone on the extracted wires, with the enable released and
# every other net held, and then held as it stands.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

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

# Port registers whose clock comes late. Sign-off holds each register at a clk port within 5% of the
# period of the port registers' mean arrival, and the builder's skew bound leaves a few of the
# link's registers past it once the wires are extracted. Each register beyond port_skew_target of
# the mean, on the slow corner's late arrival, moves to the net ahead of the buffer that drives it,
# up to port_skew_passes times, and timing repair then sees the new clock. One move left
# u_link.step_vin[28] 49.3 ps from the mean at sign-off on top-26.
proc clock_port_registers {clock} {
    set sources {}
    foreach source [all_clocks] {
        lappend sources {*}[get_full_name [get_property $source sources]]
    }
    set flops {}
    foreach cell [all_registers -cells -rise_clock $clock -edge_triggered] {
        dict set flops [get_full_name $cell] 1
    }
    set registers {}
    foreach port [concat [all_inputs] [all_outputs]] {
        if {[get_full_name $port] in $sources} continue
        if {[get_property $port direction] eq "input"} {
            set cells [get_fanout -from $port -endpoints_only -only_cells]
        } else {
            set cells [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach cell $cells {
            set name [get_full_name $cell]
            if {![dict exists $flops $name] || [dict exists $registers $name]} continue
            foreach pin [get_pins -of_objects $cell] {
                if {[get_property $pin lib_pin_name] eq "CLK"} {
                    dict set registers $name $pin
                }
            }
        }
    }
    return $registers
}

proc late_port_registers {registers target} {
    set sum 0.0
    dict for {name pin} $registers {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    set mean [expr {$sum / [dict size $registers]}]
    set late {}
    set worst 0.0
    dict for {name pin} $registers {
        set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
        set worst [expr {max($worst, abs($offset))}]
        if {$offset > $target} {
            lappend late $name
        }
    }
    list $mean $worst $late
}

set port_registers [clock_port_registers clk]
lassign [late_port_registers $port_registers $port_skew_target] mean worst late
puts [format "port registers of clk: %d, mean %.1f ps, farthest %.1f ps, %d late" \
    [dict size $port_registers] $mean $worst [llength $late]]
# A register behind a clock gate moves the gate instead, with every register on it.
proc advance_clock {iterm} {
    set driver [net_driver [$iterm getNet]]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        if {[info exists ::advanced([$inst getName])]} {
            return 1
        }
        set ::advanced([$inst getName]) 1
        return [advance_clock [$inst findITerm CLK]]
    }
    if {![string match BUF* $master]} {
        return 0
    }
    $iterm disconnect
    $iterm connect [[$inst findITerm A] getNet]
    return 1
}

set block [ord::get_db_block]
for {set pass 1} {$pass <= $port_skew_passes && [llength $late]} {incr pass} {
    array unset ::advanced
    foreach name $late {
        if {![advance_clock [[$block findInst $name] findITerm CLK]]} {
            puts "port register $name: no buffer ahead of its clock, left as it is"
        }
    }
    lassign [late_port_registers $port_registers $port_skew_target] mean worst late
    puts [format "port registers of clk after move %d: mean %.1f ps, farthest %.1f ps, %d late" \
        $pass $mean $worst [llength $late]]
}

# The last paths to close are port paths into the tiles, where the repair weighs a few more cells
# against a few picoseconds and stops; here the area counts for little.
if {[llength [tool_options set_opt_config]]} {
    set_opt_config {*}[tool_options set_opt_config]
}
repair_timing -setup -setup_margin $eco_setup_margin

# Sign-off counts the port budgets from the register nearest the mean clock arrival on its own
# extraction. On top-26 that register sat some 18 ps ahead of the flow's reference, and 28 of the
# link's port registers missed hold by up to 11.5 ps at FF. The hold repair takes the data of the core
# clock's inputs port_hold_margin early, and their minimum input delay is set back after it. rst_n is
# left out: its path to lk_in_ready crosses the block's edge in one cycle, and on top-28 the hold
# buffers that the margin put on it left setup 4.2 ps short when timed flat.
set core_inputs [get_ports -filter "direction == input" {lk_* fs_*}]
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$port_hold_margin}] $core_inputs

# The top's own chains end on hub registers beside their scan_out pins, so those paths are short. Timed
# flat, the port reference is a tile register that clocks up to 28 ps later than the top's own view
# assumes, and on top-28 five of them missed hold at FF by up to 17.1 ps.
set_output_delay {*}[at_mean_arrival clk] -min [expr {-$port_hold_output_margin}] $core_scan_outputs
repair_timing -hold -hold_margin $hold_margin
read_constraints
set_propagated_clock [all_clocks]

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
