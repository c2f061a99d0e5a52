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

# clock gates beside their registers
place_clock_gates_with_sinks
detailed_placement

# The frame memories come off the register tree: their clock pins leave the gates' outputs while the
# tree is built, or the tree builder would put them on a macro tree of their own, far earlier than the
# registers around them.
set memory_clocks {}
foreach memory [macro_insts $memory_master] {
    set pin [$memory findITerm clk]
    lappend memory_clocks $pin [$pin getNet]
    $pin disconnect
}

# One-dimensional H-tree in the north band. The root sits under the clk pin, each level halves the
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
set tile_top [[[lindex $tiles 0] getBBox] yMax]
set tree_y [expr {($tile_top + [dbu $macro_halo] + [[$block getCoreArea] yMax]) / 2}]

# a buffer at the middle of the leaves it serves, then the two halves below it
proc tree_level {name xs y input} {
    set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set net [tree_buffer $name $::clock_trunk_buffer $x $y $input]
    if {[llength $xs] == 1} {
        return [list $net]
    }
    set half [expr {[llength $xs] / 2}]
    concat [tree_level ${name}_0 [lrange $xs 0 [expr {$half - 1}]] $y $net] \
        [tree_level ${name}_1 [lrange $xs $half end] $y $net]
}

set sinks [clock_sinks $clock_net]
foreach sink $sinks {
    $sink disconnect
}
set leaves [tree_level clock_tree $leaf_x $tree_y $clock_net]

# each tile on its own leaf, every other sink of clk on the leaf nearest to it along the row
foreach sink $sinks {
    set x [lindex [iterm_centre $sink] 0]
    set nearest 0
    foreach candidate [lsearch -all $leaf_x *] {
        if {abs([lindex $leaf_x $candidate] - $x) < abs([lindex $leaf_x $nearest] - $x)} {
            set nearest $candidate
        }
    }
    set inst [$sink getInst]
    set index [lsearch $tiles $inst]
    if {$index >= 0} {
        set nearest $index
    }
    $sink connect [lindex $leaves $nearest]
}
detailed_placement

# The tree builder works below the leaves and balances the gated branches against the rest. The trunk
# is held as it stands, or the builder would buffer it again.
foreach inst [$block getInsts] {
    if {[string match clock_tree* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        set_dont_touch [get_nets [[[$inst findITerm A] getNet] getName]]
    }
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size 16 -sink_clustering_max_diameter 30 {*}[tool_options clock_tree_synthesis]

# An x1 gate cannot drive a memory clock pin by itself (500 ps of slew), so each gets a buffer at the pin.
foreach {pin net} $memory_clocks {
    lassign [iterm_centre $pin] x y
    $pin connect [tree_buffer [[$pin getInst] getName]_clock $memory_clock_buffer $x [expr {$y + [dbu 1.0]}] $net]
}
repair_clock_nets
detailed_placement
