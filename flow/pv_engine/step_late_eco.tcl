source flow/lib/design.tcl
source $design_flow/setup.tcl

# the routed top of release 1.3
read_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set eco_cells {}
set eco_nets {}
set touched_nets {}

proc inst {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} {
        error "eco: no instance $name"
    }
    return $found
}

proc pin_net {name pin} {
    set net [[[inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: $name/$pin is not connected"
    }
    return $net
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The copy of a net nearest to a place: the net itself or one driven from it through buffers alone,
# so that a new load on a high-fanout signal joins the branch that runs past it.
proc nearest_copy {net place} {
    lassign $place x y
    set best $net
    set best_distance inf
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver [net_driver $current]
        if {$driver ne ""} {
            lassign [inst_centre [$driver getInst]] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $best_distance} {
                set best $current
                set best_distance $distance
            }
        }
        foreach iterm [$current getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
                lappend pending [[$load findITerm Y] getNet]
            }
        }
    }
    return $best
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The scan enable's tree is held as dont_touch since the route stage; a new pin joins it all the same.
proc join_net {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc leave_net {iterm} {
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
}

proc touch {net} {
    if {[lsearch -exact $::touched_nets $net] < 0} {
        lappend ::touched_nets $net
    }
}

# a new cell beside a reference instance, its output on a new net of its own name unless one is given
proc add_cell {master name near inputs {net ""}} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "eco: cannot create $name of $master"
    }
    lassign [inst_centre [inst $near]] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    dict for {pin input} $inputs {
        join_net [$cell findITerm $pin] $input
        touch $input
    }
    if {$net eq ""} {
        set net [odb::dbNet_create $::block ${name}_out]
        lappend ::eco_nets $net
    }
    [$cell findITerm Y] connect $net
    lappend ::eco_cells $cell
    return $net
}

# A new scan flop on the clock net of a neighbour of the same clock. It joins that neighbour's chain
# just ahead of it, so it never ends a chain.
proc add_flop {name near data} {
    set neighbour [inst $near]
    set flop [odb::dbInst_create $::block [$::db findMaster SDFHx1_ASAP7_75t_R] $name]
    lassign [inst_centre $neighbour] x y
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    foreach pin {CLK SE} {
        set net [[$neighbour findITerm $pin] getNet]
        join_net [$flop findITerm $pin] $net
        touch $net
    }
    [$flop findITerm D] connect $data
    set scan_net [[$neighbour findITerm SI] getNet]
    leave_net [$neighbour findITerm SI]
    join_net [$flop findITerm SI] $scan_net
    touch $scan_net
    set output [odb::dbNet_create $::block "eco1_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]_qn"]
    [$flop findITerm QN] connect $output
    [$neighbour findITerm SI] connect $output
    lappend ::eco_cells $flop
    lappend ::eco_nets $output
    puts "eco: $name on [[[$flop findITerm CLK] getNet] getName], scan ahead of $near"
    return $output
}

remove_fillers
global_route -start_incremental
array set start_cell {}
foreach cell [$block getInsts] {
    set start_cell($cell) 1
}

# the signals that the new logic reads, each a flop's inverted output
set link_flop u_link.since_accept\[9\]\$_DFF_P_
set link_place [inst_centre [inst $link_flop]]
for {set bit 0} {$bit <= 10} {incr bit} {
    set since($bit) [pin_net u_link.since_accept\[$bit\]\$_DFF_P_ QN]
}
set not_ready [pin_net u_link.ready_q\$_DFF_P_ QN]
set not_busy [nearest_copy [pin_net u_cfg.apply_busy\$_DFFE_PP_ QN] $link_place]
set not_core_reset [nearest_copy [pin_net core_rst_n\$_DFF_P_ QN] $link_place]
set not_flags_clear [nearest_copy [pin_net u_cfg.frame_flags_clear\$_DFF_P_ QN] $link_place]
set valid_port [[[$block findBTerm lk_in_valid] getNet] getITerms]
if {[llength $valid_port] != 1} {
    error "eco: lk_in_valid has [llength $valid_port] loads, not its port buffer alone"
}
set valid_buffer [[lindex $valid_port 0] getInst]
set request_valid [nearest_copy [[$valid_buffer findITerm Y] getNet] $link_place]

# late window: 600 <= since_accept <= 1022 (since_accept[10] is set only at the idle count 1024)
set not_24 [add_cell OR2x2_ASAP7_75t_R eco1_late_low $link_flop [dict create A $since(4) B $since(3)]]
set below_24 [add_cell AND2x2_ASAP7_75t_R eco1_late_b5 $link_flop [dict create A $since(5) B $not_24]]
set below_88 [add_cell OR2x2_ASAP7_75t_R eco1_late_b6 $link_flop [dict create A $since(6) B $below_24]]
set below_600 [add_cell AND3x1_ASAP7_75t_R eco1_late_b8 $link_flop [dict create A $since(8) B $since(7) C $below_88]]
set from_600 [add_cell INVx1_ASAP7_75t_R eco1_late_from $link_flop [dict create A $below_600]]
set zero_low [add_cell OR3x1_ASAP7_75t_R eco1_late_z0 $link_flop [dict create A $since(0) B $since(1) C $since(2)]]
set zero_mid [add_cell OR3x1_ASAP7_75t_R eco1_late_z3 $link_flop [dict create A $since(3) B $since(4) C $since(5)]]
set zero_high [add_cell OR3x1_ASAP7_75t_R eco1_late_z6 $link_flop [dict create A $since(6) B $since(7) C $since(8)]]
set below_1023 [add_cell OR3x1_ASAP7_75t_R eco1_late_top $link_flop [dict create A $zero_low B $zero_mid C $zero_high]]
set bit_9 [add_cell INVx1_ASAP7_75t_R eco1_late_b9 $link_flop [dict create A $since(9)]]
set window [add_cell AND4x1_ASAP7_75t_R eco1_late_window $link_flop \
    [dict create A $since(10) B $bit_9 C $from_600 D $below_1023]]

# a late request: accepted inside the window
set ready [add_cell INVx1_ASAP7_75t_R eco1_late_ready $link_flop [dict create A $not_ready]]
set late_accept [add_cell AND4x1_ASAP7_75t_R eco1_late_accept $link_flop \
    [dict create A $request_valid B $ready C $not_busy D $window]]

# the flag: set by a late request, which wins over the end of a transfer, and cleared by the core reset
set late_next [odb::dbNet_create $block eco1_late_next]
lappend eco_nets $late_next
set step_late_qn [add_flop u_link.step_late\$_DFFE_PP_ $link_flop $late_next]
set late_kept [add_cell INVx1_ASAP7_75t_R eco1_late_q $link_flop [dict create A $step_late_qn]]
set late_hold [add_cell AND2x2_ASAP7_75t_R eco1_late_hold $link_flop [dict create A $late_kept B $not_flags_clear]]
set late_next_n [add_cell NOR2x1_ASAP7_75t_R eco1_late_set_n $link_flop [dict create A $late_accept B $late_hold]]
add_cell NOR2x1_ASAP7_75t_R eco1_late_reset $link_flop [dict create A $late_next_n B $not_core_reset] $late_next

# The core's status register, fifth level. Its name and the synchronizer's are written as the
# released database keeps its flops, with the brackets escaped, so that every reader takes them as
# single registers.
set status_flop u_cfg.core_status\[3\]\$_DFF_P_
set status_place [inst_centre [inst $status_flop]]
set status_next [add_cell NOR2x1_ASAP7_75t_R eco1_status_late $status_flop \
    [dict create A [nearest_copy [pin_net core_rst_n\$_DFF_P_ QN] $status_place] B $step_late_qn]]
set status_qn [add_flop {u_cfg.core_status\[4\]$_DFF_P_} $status_flop $status_next]

# the ring's synchronizer, fifth level: each stage takes the true value, as the other four do
set first_flop u_ring.u_status_sync.stage1\[3\]\$_DFF_P_
set first_next [add_cell INVx1_ASAP7_75t_R eco1_sync_first $first_flop [dict create A $status_qn]]
set first_qn [add_flop {u_ring.u_status_sync.stage1\[4\]$_DFF_P_} $first_flop $first_next]
set second_flop u_ring.u_status_sync.stage2\[3\]\$_DFF_P_
set second_next [add_cell INVx1_ASAP7_75t_R eco1_sync_second $second_flop [dict create A $first_qn]]
set second_qn [add_flop {u_ring.u_status_sync.stage2\[4\]$_DFF_P_} $second_flop $second_next]

# Status bit 6 of a read. The released read multiplexer gives 0 in bit 6 at 0x200, so the new term is
# ORed into its output: the synchronized flag, where the header address is exactly 0x200.
set read_flop u_ring.read_low\[6\]\$_DFFE_PP_
for {set bit 0} {$bit <= 9} {incr bit} {
    set header($bit) [pin_net u_ring.header_address\[$bit\]\$_DFFE_PP_ QN]
}
set zero_high [add_cell AND4x1_ASAP7_75t_R eco1_read_zero_high $read_flop \
    [dict create A $header(8) B $header(7) C $header(6) D $header(5)]]
set zero_low [add_cell AND4x1_ASAP7_75t_R eco1_read_zero_low $read_flop \
    [dict create A $header(4) B $header(3) C $header(2) D $header(1)]]
set header_9 [add_cell INVx1_ASAP7_75t_R eco1_read_bit9 $read_flop [dict create A $header(9)]]
set synced [add_cell INVx1_ASAP7_75t_R eco1_read_flag $read_flop [dict create A $second_qn]]
set status_bit [add_cell AND5x1_ASAP7_75t_R eco1_read_status $read_flop \
    [dict create A $zero_high B $zero_low C $header(0) D $header_9 E $synced]]
set read_data [pin_net $read_flop D]
leave_net [[inst $read_flop] findITerm D]
touch $read_data
set read_next [add_cell OR2x2_ASAP7_75t_R eco1_read_bit6 $read_flop [dict create A $read_data B $status_bit]]
[[inst $read_flop] findITerm D] connect $read_next

puts "eco: [llength $eco_cells] cells and [llength $eco_nets] nets added, [llength $touched_nets] nets gain or lose pins"

# The chain report of release 1.3 with each new flop counted in the chain it joined, found by following
# the chain from the flop to its scan output port through scan inputs and buffers.
proc chain_index {flop} {
    for {set step 0} {$step < 5000} {incr step} {
        set pending [list [[$flop findITerm QN] getNet]]
        set next ""
        while {[llength $pending] && $next eq ""} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach bterm [$net getBTerms] {
                if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
                    return $index
                }
            }
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next $load
                    break
                }
                if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
                    lappend pending [[$load findITerm Y] getNet]
                }
            }
        }
        if {$next eq ""} {
            error "eco: the chain ends after [$flop getName]"
        }
        set flop $next
    }
    error "eco: the chain from [$flop getName] does not end"
}

set chain_report [open $::env(ECO_CHAINS)]
set chain_lines [split [string trim [read $chain_report]] "\n"]
close $chain_report
set joined {}
foreach flop $eco_cells {
    if {[[$flop getMaster] getName] ne "SDFHx1_ASAP7_75t_R"} continue
    dict incr joined [chain_index $flop]
}
set report [open $design_dir/reports/scan_chains.rpt w]
foreach line $chain_lines {
    if {![regexp {^chain\s+(\d+)\s+clock\s+(\S+)\s+flops\s+(\d+)\s+first\s+(\S+)\s+last\s+(\S+)$} $line -> index clock count first last]} {
        error "eco: chain report line not read: $line"
    }
    if {[dict exists $joined $index]} {
        set count [expr {$count + [dict get $joined $index]}]
        puts "eco: chain $index takes [dict get $joined $index] new flops, now $count"
    }
    puts $report [format "chain %2d clock %s flops %5d first %s last %s" $index $clock $count $first $last]
}
close $report

# the constraints again, so that the synchronizers' bound covers the new stage
read_constraints
set_propagated_clock [all_clocks]

# New cells go to free sites near their places; every released cell is locked meanwhile, so none moves.
proc place_new_cells {} {
    set locked {}
    foreach cell [$::block getInsts] {
        if {[info exists ::start_cell($cell)] && [$cell getPlacementStatus] eq "PLACED"} {
            $cell setPlacementStatus LOCKED
            lappend locked $cell
        }
    }
    detailed_placement
    foreach cell $locked {
        $cell setPlacementStatus PLACED
    }
}
place_new_cells

# The late request's path from lk_in_valid is short for hold at the fast corner. It is repaired on the
# new nets alone, with every released cell and net held as it stands.
estimate_parasitics -placement
set held {}
foreach net [$block getNets] {
    if {[lsearch -exact $eco_nets $net] < 0 && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
foreach cell [$block getInsts] {
    if {[info exists start_cell($cell)] && ![$cell isDoNotTouch]} {
        $cell setDoNotTouch 1
        lappend held $cell
    }
}
repair_timing -hold -hold_margin $hold_margin
foreach object $held {
    $object setDoNotTouch 0
}
place_new_cells

foreach cell [$block getInsts] {
    if {[info exists start_cell($cell)]} continue
    lassign [inst_centre $cell] x y
    puts [format "eco: %s %s at %.2f %.2f" [$cell getName] [[$cell getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# the touched nets lose their wires and are routed again with the new ones
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $design_dir/reports/6_final.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]

filler_placement $fill_cells
global_connect
check_placement
save_stage 6_final
write_verilog $design_dir/6_final.v
count_route_violations 6_final

read_routed_parasitics 6_final
report_stage 6_final
