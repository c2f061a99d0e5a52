# Band registers of each tile pair stand in the strip beside the pair, the broadcast's and the
# results' in the north strip and the operating-point and configuration buses' in the south strip, so
# that each band wire runs along its strip from the hub and its repeaters find rows there. Left to the
# placer, the pair registers stayed at the hub and the last hop crossed 450 um (-126 ps).
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set strip [expr {$band_strip_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]

set pair_x {}
for {set pair 0} {$pair < $tile_count / 2} {incr pair} {
    set west [[$block findInst [format $tile_pattern [expr {2 * $pair}]]] getBBox]
    set east [[$block findInst [format $tile_pattern [expr {2 * $pair + 1}]]] getBBox]
    lappend pair_x [expr {([$west xMax] + [$east xMin]) / 2}]
}

# the rows of each strip, and what the taps already hold in them
set strip_rows [dict create north {} south {}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$core yMax] - $strip} {
        dict lappend strip_rows north $row
    } elseif {[$box yMax] <= [$core yMin] + $strip} {
        dict lappend strip_rows south $row
    }
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Each pair's registers fill the strip's rows in turn from a start west of the pair's centre, in name
# order, each on the next free sites of its row.
proc place_in_strip {insts rows centre} {
    global taken site_step
    set width 0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }
    set start [expr {$centre - $width / [llength $rows] / 2}]
    set cursors [lrepeat [llength $rows] $start]
    set index 0
    foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
        set row_index [expr {$index % [llength $rows]}]
        set row [lindex $rows $row_index]
        set y [[$row getBBox] yMin]
        set origin [[$row getBBox] xMin]
        set cell_width [[$inst getMaster] getWidth]
        set x [lindex $cursors $row_index]
        set x [expr {$origin + (($x - $origin + $site_step - 1) / $site_step) * $site_step}]
        set clear 0
        while {!$clear} {
            set clear 1
            foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
                lassign $span left right
                if {$x < $right && $x + $cell_width > $left} {
                    set x [expr {$origin + (($right - $origin + $site_step - 1) / $site_step) * $site_step}]
                    set clear 0
                }
            }
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + $cell_width}]]
        lset cursors $row_index [expr {$x + $cell_width}]
        incr index
    }
}

set placed 0
foreach {prefix side} $band_registers {
    for {set pair 0} {$pair < [llength $pair_x]} {incr pair} {
        set start [format $prefix $pair]
        set insts {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[string first $start [$inst getName]] == 0 && [$master isSequential]
                    && ![string match ICG* [$master getName]]} {
                lappend insts $inst
            }
        }
        if {![llength $insts]} {
            error "no band register starts with $start"
        }
        place_in_strip $insts [dict get $strip_rows $side] [lindex $pair_x $pair]
        incr placed [llength $insts]
    }
}
puts "band registers placed in the strips: $placed"
