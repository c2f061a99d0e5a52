source flow/lib/floorplan.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc clock_sinks {net} {
    lmap iterm [$net getITerms] { if {[$iterm getIoType] eq "INPUT"} { set iterm } else continue }
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc tree_buffer {name master x y input} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# A wire longer than clock_repeater_distance gets repeaters at even steps. Each branch of a level is
# as long as its sibling, so the repeaters keep the tree balanced.
proc tree_wire {name from_x from_y to_x to_y input} {
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set steps [expr {int(ceil(double($length) / [dbu $::clock_repeater_distance]))}]
    for {set step 1} {$step < $steps} {incr step} {
        set x [expr {$from_x + ($to_x - $from_x) * $step / $steps}]
        set y [expr {$from_y + ($to_y - $from_y) * $step / $steps}]
        set input [tree_buffer ${name}_repeater$step $::clock_trunk_buffer $x $y $input]
    }
    return $input
}

# A gate is placed with its registers, so a gate whose registers lie in several clock regions drives a
# gated branch across them: a band stage's gate served all four pairs and clocked the far pair's band
# registers 380 ps after the tiles' clock pins. Each region is the hub, or a strip's half beside one
# tile, and a gate that synthesis inferred gets a twin on the same enables for each further region.
# The gates that the RTL instantiates each serve registers of one region, and equivalence pairs each
# of them with exactly one gate, so they get no twin.
set row_tile [$block findInst [format $tile_pattern 0]]
set row_middle [expr {([[$row_tile getBBox] yMin] + [[$row_tile getBBox] yMax]) / 2}]
set region_hub_west [[[$block findInst [format $tile_pattern [expr {$tile_count / 2 - 1}]]] getBBox] xMax]
set region_hub_east [[[$block findInst [format $tile_pattern [expr {$tile_count / 2}]]] getBBox] xMin]
set region_x {}
for {set t 0} {$t < $tile_count} {incr t} {
    set box [[$block findInst [format $tile_pattern $t]] getBBox]
    lappend region_x [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc clock_region {x y} {
    global row_middle region_hub_west region_hub_east region_x
    set side [expr {$y < $row_middle ? "south" : "north"}]
    if {$x > $region_hub_west && $x < $region_hub_east} {
        return hub
    }
    set nearest 0
    for {set t 1} {$t < [llength $region_x]} {incr t} {
        if {abs([lindex $region_x $t] - $x) < abs([lindex $region_x $nearest] - $x)} {
            set nearest $t
        }
    }
    return $side$nearest
}

set split_gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    if {![string match clockgate* [$inst getName]]} continue
    set groups [dict create]
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [iterm_centre $iterm] x y
        dict lappend groups [clock_region $x $y] $iterm
    }
    if {[dict size $groups] < 2} continue
    set first 1
    dict for {region iterms} $groups {
        if {$first} {
            set first 0
            continue
        }
        set twin [odb::dbInst_create $block $master [$inst getName]_$region]
        foreach pin {CLK ENA SE} {
            [$twin findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set twin_net [odb::dbNet_create $block [$gated getName]_$region]
        $twin_net setSigType [$gated getSigType]
        [$twin findITerm GCLK] connect $twin_net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $twin_net
        }
        incr split_gates
    }
}
puts "clock gate twins for further regions: $split_gates"

# clock gates beside their registers; a second pass moves the gates that drive gates to where those
# now stand
place_clock_gates_with_sinks
place_clock_gates_with_sinks
detailed_placement

# One-dimensional H-tree in the north strip. The root sits under the clk pin, each level halves the
# row, and each leaf sits above the clock pin at the middle of its tile's north edge, so every tile
# clock pin sees the same wire from the root.
set clock_net [[$block findBTerm clk] getNet]
set tiles {}
set leaf_x {}
for {set t 0} {$t < $tile_count} {incr t} {
    set tile [$block findInst [format $tile_pattern $t]]
    lappend tiles $tile
    lappend leaf_x [lindex [iterm_centre [$tile findITerm clk]] 0]
}
set tile_bottom [[[lindex $tiles 0] getBBox] yMin]
set tile_top [[[lindex $tiles 0] getBBox] yMax]
set strip [expr {$band_strip_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set tree_y [expr {$tile_top + [dbu $macro_halo] + $strip / 2}]
set south_y [expr {$tile_bottom - [dbu $macro_halo] - $strip / 2}]

# a buffer at the middle of the leaves it serves, then the two halves below it
proc tree_level {name xs y input {from_x ""}} {
    set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    if {$from_x ne ""} {
        set input [tree_wire $name $from_x $y $x $y $input]
    }
    set net [tree_buffer $name $::clock_trunk_buffer $x $y $input]
    if {[llength $xs] == 1} {
        return [list $net]
    }
    set half [expr {[llength $xs] / 2}]
    concat [tree_level ${name}_0 [lrange $xs 0 [expr {$half - 1}]] $y $net $x] \
        [tree_level ${name}_1 [lrange $xs $half end] $y $net $x]
}

set sinks [clock_sinks $clock_net]
foreach sink $sinks {
    $sink disconnect
}

# The root under the clk pin drives a trunk down the hub, between the memory columns, to a split at
# the hub's middle. From there equal trunks feed a one-dimensional H-tree in each strip, so that both
# trees see the same wire from the root. A leaf of its own for the hub, below a chain of as many buffers
# as an H-tree path, left 300 ps between its gated branches (run top-19c), so the hub's registers hang
# on the nearest leaves like the strips'.
set root_x [expr {([lindex $leaf_x 0] + [lindex $leaf_x end]) / 2}]
set hub_y [expr {($tile_bottom + $tile_top) / 2}]
set root_net [tree_buffer clock_root $clock_trunk_buffer $root_x $tree_y $clock_net]
set split_net [tree_buffer clock_split $clock_trunk_buffer $root_x $hub_y \
    [tree_wire clock_split $root_x $tree_y $root_x $hub_y $root_net]]
set leaves [tree_level clock_tree $leaf_x $tree_y [tree_wire clock_tree $root_x $hub_y $root_x $tree_y $split_net]]
set south_leaves [tree_level clock_south $leaf_x $south_y [tree_wire clock_south $root_x $hub_y $root_x $south_y $split_net]]

# each tile on its own leaf, every other sink on the nearest leaf of either tree
set leaf_points {}
foreach x $leaf_x net $leaves {
    lappend leaf_points [list $x $tree_y $net]
}
foreach x $leaf_x net $south_leaves {
    lappend leaf_points [list $x $south_y $net]
}
foreach sink $sinks {
    lassign [iterm_centre $sink] x y
    set inst [$sink getInst]
    set index [lsearch $tiles $inst]
    if {$index >= 0} {
        $sink connect [lindex $leaves $index]
        continue
    }
    set best ""
    foreach point $leaf_points {
        lassign $point leaf_x_at leaf_y net
        set distance [expr {abs($leaf_x_at - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $net
        }
    }
    $sink connect $nearest
}
detailed_placement

# The tree builder works below the leaves and balances the gated branches, memories included, against
# the rest and against the tiles' own insertion delay. The trunk is held as it stands, or the builder
# would buffer it again.
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        set_dont_touch [get_nets [[[$inst findITerm A] getNet] getName]]
    }
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size 16 -sink_clustering_max_diameter 30 {*}[tool_options clock_tree_synthesis]
repair_clock_nets
detailed_placement

# Each memory's clock gate moves memory_clock_levels up the tree, so that the memory is clocked ahead
# of the registers that feed it: hold at its inputs is met without padding, and its read data leaves
# earlier. The 50 ps hold of the memory would otherwise take about a buffer on every input.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

foreach memory [macro_insts $memory_master] {
    set net [[$memory findITerm clk] getNet]
    set gate ""
    while {$gate eq "" && [set driver [net_driver $net]] ne ""} {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gate $inst
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    set input [$gate findITerm CLK]
    for {set level 0} {$level < $memory_clock_levels} {incr level} {
        set driver [net_driver [$input getNet]]
        if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} break
        $input disconnect
        $input connect [[[$driver getInst] findITerm A] getNet]
    }
}

# The tiles' registers lie about 275 ps behind their clock pins, and the builder leaves the top's own
# registers some 30 ps ahead of them, which is within its skew bound. Flat timing then counts the port
# budgets from a later mean than the top does, since the tiles hold most registers. The hub holds
# nearly all of the top's registers, so buffers at each leaf that serves mostly the hub, ahead of
# everything on it but the tile's pin, delay them until the top's mean late arrival at the slow
# corner meets the tiles' registers', given by the tile's view. The strips' band registers keep
# their clock, and with it the margins of the paths between them and the tiles.
proc late_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

proc tile_register_lag {} {
    global tile_pattern tile_count tile_clock_late
    estimate_parasitics -placement
    set tiles_late 0.0
    for {set t 0} {$t < $tile_count} {incr t} {
        set pin [get_pins [format $tile_pattern $t]/clk]
        set tiles_late [expr {$tiles_late + [get_property $pin arrival_max_rise] + $tile_clock_late}]
    }
    set own [late_mean [all_registers -clock_pins -rise_clock clk -edge_triggered]]
    expr {$tiles_late / $tile_count - $own}
}

# registers below a clock net, in the hub and elsewhere, through the tree's buffers and gates
proc hub_sinks {net} {
    global region_hub_west region_hub_east
    set hub 0
    set other 0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match ICG* $master]} {
                lappend nets [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
            } elseif {![[$inst getMaster] isBlock]} {
                set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
                if {$x > $region_hub_west && $x < $region_hub_east} {
                    incr hub
                } else {
                    incr other
                }
            }
        }
    }
    list $hub $other
}

set tile_clock_late ""
set file [open $::env(TILE_CLOCK)]
foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "clk"} {
        set tile_clock_late [lindex $line [expr {[lsearch $line late_ps] + 1}]]
    }
}
close $file
if {![string is double -strict $tile_clock_late]} {
    error "no late mean arrival of clk in $::env(TILE_CLOCK)"
}

set hub_leaves {}
foreach leaf [concat $leaves $south_leaves] {
    lassign [hub_sinks $leaf] hub other
    if {$hub > $other} {
        lappend hub_leaves $leaf
    }
    puts "tile balance: [$leaf getName] serves $hub registers in the hub and $other elsewhere"
}

set_propagated_clock [all_clocks]
set lag [tile_register_lag]
set step 0.0
set stages 0
puts [format "tile balance: tiles' registers %.1f ps after the top's" $lag]
while {$lag > $step / 2 && $stages < $clock_balance_stages} {
    incr stages
    foreach leaf $hub_leaves {
        set loads {}
        foreach iterm [$leaf getITerms] {
            if {![$iterm isOutputSignal] && [lsearch $tiles [$iterm getInst]] < 0} {
                lappend loads $iterm
            }
        }
        lassign [iterm_centre [net_driver $leaf]] x y
        set delayed [tree_buffer [string map {_net {}} [$leaf getName]]_delay$stages $clock_balance_buffer $x $y $leaf]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $delayed
        }
    }
    set before $lag
    set lag [tile_register_lag]
    set step [expr {$before - $lag}]
    puts [format "tile balance: stage %d of %s, %.1f ps each, lag %.1f ps" $stages $clock_balance_buffer $step $lag]
}

# One stage of the balance buffer moves the hub by some 40 ps, coarser than the port margins at the
# fast corner, so the last stage takes whichever buffer size leaves the least lag either way.
if {$stages > 0} {
    set last_stage {}
    foreach leaf $hub_leaves {
        lappend last_stage [$block findInst [string map {_net {}} [$leaf getName]]_delay$stages]
    }
    set best_master $clock_balance_buffer
    set best_lag $lag
    foreach master $clock_balance_sizes {
        foreach inst $last_stage {
            $inst swapMaster [$db findMaster $master]
        }
        set trial [tile_register_lag]
        puts [format "tile balance: last stage of %s, lag %.1f ps" $master $trial]
        if {abs($trial) < abs($best_lag)} {
            set best_master $master
            set best_lag $trial
        }
    }
    foreach inst $last_stage {
        $inst swapMaster [$db findMaster $best_master]
    }
    set lag [tile_register_lag]
    puts [format "tile balance: last stage of %s, lag %.1f ps" $best_master $lag]
}
detailed_placement
