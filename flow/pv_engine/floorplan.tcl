source $design_flow/power.tcl
source $design_flow/chains.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set tile_lef [$db findMaster $tile_master]
set memory_lef [$db findMaster $memory_master]
set tile_width [microns [$tile_lef getWidth]]
set tile_height [microns [$tile_lef getHeight]]
set memory_width [microns [$memory_lef getWidth]]
set memory_height [microns [$memory_lef getHeight]]
set memories [macro_insts $memory_master]
foreach lib [$db getLibs] {
    if {[set site_lef [$lib findSite $site]] ne "NULL"} break
}
set row_height [microns [$site_lef getHeight]]
set site_width [microns [$site_lef getWidth]]

proc ceil_rows {height} {
    expr {ceil($height / $::row_height - 1e-6) * $::row_height}
}

# the rows under blocked boxes, so that no tap lands there
proc cut_rows {boxes} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box yMin] >= $y1 || [$box yMax] <= $y0} continue
            set kept {}
            foreach piece $pieces {
                lassign $piece left right
                if {$right <= $x0 || $left >= $x1} {
                    lappend kept $piece
                    continue
                }
                if {$left < $x0} {
                    lappend kept [list $left $x0]
                }
                if {$right > $x1} {
                    lappend kept [list $x1 $right]
                }
            }
            set pieces $kept
        }
        if {$pieces eq [list [list [$box xMin] [$box xMax]]]} continue
        set site [$row getSite]
        set step [$site getWidth]
        lassign [$row getOrigin] origin_x origin_y
        set name [$row getName]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        set index 0
        foreach piece $pieces {
            lassign $piece left right
            set start [expr {$origin_x + (($left - $origin_x + $step - 1) / $step) * $step}]
            set count [expr {($right - $start) / $step}]
            if {$count > 0} {
                odb::dbRow_create $block ${name}_$index $site $start $origin_y $orient HORIZONTAL $count $step
                incr index
            }
        }
    }
}

# Synthesis leaves the logic between registers unnamed. Such a cell counts with the unit whose cells
# its outputs reach, and a named cell with the unit at the start of its name.
proc cell_unit {inst} {
    global unit_of
    set name [$inst getName]
    if {![string match _* $name]} {
        return [lindex [split $name .] 0]
    }
    if {[info exists unit_of($name)]} {
        return $unit_of($name)
    }
    set unit_of($name) ""
    set votes [dict create]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set unit [cell_unit [$load getInst]]
            if {$unit ne ""} {
                dict incr votes $unit
            }
        }
    }
    set best ""
    dict for {unit count} $votes {
        if {$best eq "" || $count > [dict get $votes $best]} {
            set best $unit
        }
    }
    set unit_of($name) $best
}

# cell area by unit, flops at the size of their scan twin, grown for buffers, tree and repair
set scan_area [master_area [$db findMaster $scan_master]]
set unit_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [master_area $master]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set area $scan_area
    }
    set unit [cell_unit $inst]
    if {![dict exists $unit_area $unit]} {
        dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area * $layout_growth}]
}
set cell_area 0.0
set north_centre_area 0.0
dict for {unit area} $unit_area {
    set cell_area [expr {$cell_area + $area}]
    if {$unit in $north_centre_units} {
        set north_centre_area [expr {$north_centre_area + $area}]
    }
}
dict for {unit area} [lsort -stride 2 -index 1 -real -decreasing $unit_area] {
    if {$area > 1.0} {
        puts [format "cells of %-16s %7.0f um2" $unit $area]
    }
}

# Outline. The tile row sets the width and the upright memories the height of the south band. Each
# band is full width only in a strip of rows beside the tiles, which holds the band registers and the
# clock tree; the rest of it is a centre block, in the north as wide as the link's pins and as tall as
# the link and the Norton sum need, in the south at least as tall as the memories with the free
# channel above them, and as wide as the utilization target leaves. The band's corners outside the
# strip and the centre are blocked.
set width [expr {$tile_count * $tile_width + ($tile_count - 2) * $tile_channel + $centre_channel + 2 * $tile_row_margin}]
set strip [expr {$band_strip_rows * $row_height}]
set free_needed [expr {$cell_area / $utilization}]

set link_ports [ordered_ports {lk_in_valid lk_in_ready lk_in_data lk_out_valid lk_out_ready lk_out_data}]
set north_centre_width [expr {[llength $link_ports] * $pin_spacing + 2 * $link_margin}]
set north_centre_rows [ceil_rows [expr {max($strip, $north_centre_least, $north_centre_area / $utilization / $north_centre_width)}]]
set north_height [expr {$macro_halo + $north_centre_rows}]
set north_free [expr {$width * $strip + $north_centre_width * ($north_centre_rows - $strip)}]
set channel_free [expr {max(0.0, $centre_channel - 2 * $macro_halo) * $channel_windows * $channel_window_height}]

set memory_stack [expr {$memory_lift + $memory_height + $macro_halo + $memory_route_height}]
set south_height [ceil_rows [expr {max($memory_stack, $south_centre_least) + $macro_halo + $strip}]]
set south_centre_height [expr {$south_height - $macro_halo - $strip}]
set memory_count [llength $memories]
set memory_keepout [expr {$memory_count * ($memory_width + 2 * $macro_halo) * $memory_stack}]
set memory_row [expr {$memory_count * $memory_width + ($memory_count - 2) * $memory_gap + 2 * $macro_halo}]
set south_centre_width [expr {($free_needed - $north_free - $channel_free - $width * $strip + $memory_keepout) / $south_centre_height}]
set south_centre_width [expr {max($south_centre_width, $memory_row + $least_logic_width)}]
set height [expr {$south_height + $tile_height + $north_height}]
puts [format "outline: core %.2f x %.2f um, south band %.2f um with a centre of %.1f um, north band %.2f um with a centre of %.1f um, cells %.0f um2" \
    $width $height $south_height $south_centre_width $north_height $north_centre_width $cell_area]

initialize_floorplan -site $site -rows [expr {round($height / $row_height)}] \
    -sites [expr {round($width / $site_width)}] -core_space $core_margin
source $::env(KIT_TRACKS)

set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set middle_x [expr {($core_x + $core_right) / 2}]

# Tiles in one row, west to east by index. The centre channel is wide enough for rows between the
# keep-outs, where the south band's clock trunk and the buffers of the reset and link wires stand.
set tile_y [expr {$core_y + $south_height}]
set tile_x [expr {$core_x + $tile_row_margin}]
for {set t 0} {$t < $tile_count} {incr t} {
    set name [format $tile_pattern $t]
    place_macro -macro_name $name -orientation R0 -location [list $tile_x $tile_y]
    set tile_x [expr {$tile_x + $tile_width + ($t == $tile_count / 2 - 1 ? $centre_channel : $tile_channel)}]
    set tile [$block findInst $name]
    $tile setPlacementStatus FIRM
    macro_keepout $tile $macro_halo
}

# Frame memories upright at the two ends of the south centre, half of them mirrored, so that every
# pin edge faces the frame store and feeder between the halves. Quarter-turned, their M4 pins would
# have to be entered across the layer's direction.
set south_left [expr {$middle_x - $south_centre_width / 2}]
set south_right [expr {$middle_x + $south_centre_width / 2}]
set ordered [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories]
set half [expr {[llength $ordered] / 2}]
for {set m 0} {$m < $half} {incr m} {
    set x [expr {$south_left + $macro_halo + $m * ($memory_width + $memory_gap)}]
    place_macro_on_tracks [lindex $ordered $m] $x [expr {$core_y + $memory_lift}] MY 1
}
for {set m $half} {$m < [llength $ordered]} {incr m} {
    set x [expr {$south_right - $macro_halo - $memory_width - ([llength $ordered] - 1 - $m) * ($memory_width + $memory_gap)}]
    place_macro_on_tracks [lindex $ordered $m] $x [expr {$core_y + $memory_lift}] R0 -1
}
foreach memory $memories {
    macro_keepout $memory $macro_halo
}

# Above each memory group a channel is kept free of cells for the wires that pass the group, since
# the memories leave them M6 alone.
set route_bottom [expr {$core_y + $memory_lift + $memory_height + $macro_halo}]
set group_width [expr {$half * $memory_width + ($half - 1) * $memory_gap + 2 * $macro_halo}]
set blocked {}
foreach left [list $south_left [expr {$south_right - $group_width}]] {
    lappend blocked [list $left $route_bottom [expr {$left + $group_width}] [expr {$route_bottom + $memory_route_height}]]
}

# The centre channel keeps rows only in short windows, evenly along it, for the repeaters of the
# clock trunk and of the reset and link wires that run between the bands. With rows all the way, the
# placer filled it with the south band's logic, and the router could not get 700 nets in and out
# between the tiles.
set channel_left [expr {$middle_x - $centre_channel / 2 + $macro_halo}]
set channel_right [expr {$middle_x + $centre_channel / 2 - $macro_halo}]
set channel_bottom $tile_y
for {set window 1} {$window <= $channel_windows} {incr window} {
    set window_y [expr {$tile_y + $tile_height * $window / ($channel_windows + 1) - $channel_window_height / 2}]
    set window_y [expr {$core_y + round(($window_y - $core_y) / $row_height) * $row_height}]
    lappend blocked [list $channel_left $channel_bottom $channel_right $window_y]
    set channel_bottom [expr {$window_y + $channel_window_height}]
}
lappend blocked [list $channel_left $channel_bottom $channel_right [expr {$tile_y + $tile_height}]]

# band corners
set south_strip_y [expr {$tile_y - $macro_halo - $strip}]
set north_strip_y [expr {$tile_y + $tile_height + $macro_halo + $strip}]
set north_left [expr {$middle_x - $north_centre_width / 2}]
set north_right [expr {$middle_x + $north_centre_width / 2}]
lappend blocked \
    [list $core_x $core_y $south_left $south_strip_y] \
    [list $south_right $core_y $core_right $south_strip_y] \
    [list $core_x $north_strip_y $north_left $core_top] \
    [list $north_right $north_strip_y $core_right $core_top]

# blockages, and the rows under them
set boxes {}
foreach box $blocked {
    lassign [lmap value $box { dbu $value }] x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} {
        odb::dbBlockage_create $block $x0 $y0 $x1 $y1
        lappend boxes [list $x0 $y0 $x1 $y1]
    }
}
cut_rows $boxes

# The windows are for repeaters alone: soft blockages keep the placer out of them, since the feeder
# registers it put there left the nets that cross the tile row without a place for a repeater
# (top-08: 12 pins at up to 263 ps).
for {set window 1} {$window <= $channel_windows} {incr window} {
    set window_y [expr {$tile_y + $tile_height * $window / ($channel_windows + 1) - $channel_window_height / 2}]
    set window_y [expr {$core_y + round(($window_y - $core_y) / $row_height) * $row_height}]
    [odb::dbBlockage_create $block [dbu $channel_left] [dbu $window_y] [dbu $channel_right] [dbu [expr {$window_y + $channel_window_height}]]] setSoft
}

# Pins. The link sits in the middle of the north edge with clk and rst_n at its centre, requests west of
# them and results east. The frame stream is at the middle of the south edge with the top's own scan
# chains west of it, the ring east of it, and each tile's chains lie under the tile.
set die_width [microns [$die xMax]]
set middle [expr {$die_width / 2}]
set top [microns [$die yMax]]
place_pin -pin_name clk -layer $pin_layer -location [list $middle $top] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer -location [list [expr {$middle - 2 * $pin_spacing}] $top] -force_to_die_boundary
set link_span [expr {[llength [ordered_ports {lk_out_valid lk_out_ready lk_out_data}]] * $pin_spacing}]
set_io_pin_constraint -pin_names [ordered_ports {lk_in_valid lk_in_ready lk_in_data}] \
    -region top:[expr {$middle - $link_span - 4}]-[expr {$middle - 4}] -group -order
set_io_pin_constraint -pin_names [ordered_ports {lk_out_valid lk_out_ready lk_out_data}] \
    -region top:[expr {$middle + 2}]-[expr {$middle + $link_span + 4}] -group -order

set frame_ports [ordered_ports {fs_tvalid fs_tready fs_tlast fs_tdata}]
set frame_span [expr {[llength $frame_ports] * $pin_spacing}]
set_io_pin_constraint -pin_names $frame_ports \
    -region bottom:[expr {$middle - $frame_span / 2}]-[expr {$middle + $frame_span / 2 + 2}] -group -order
set ring_ports [ordered_ports {rg_clk rg_rst_n rg_in_valid rg_in_data rg_out_valid rg_out_data}]
set ring_start [expr {$middle + $frame_span / 2 + 4}]
set_io_pin_constraint -pin_names $ring_ports \
    -region bottom:$ring_start-[expr {$ring_start + [llength $ring_ports] * $pin_spacing + 2}] -group -order
set own_chains {scan_en}
foreach chain [concat {*}[dict values $scan_plan]] {
    lappend own_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set own_end [expr {$middle - $frame_span / 2 - 2}]
set_io_pin_constraint -pin_names $own_chains \
    -region bottom:[expr {$own_end - [llength $own_chains] * $pin_spacing - 2}]-$own_end -group -order
for {set t 0} {$t < $tile_count} {incr t} {
    set chain_ports {}
    for {set chain [expr {$t * $tile_chains}]} {$chain < ($t + 1) * $tile_chains} {incr chain} {
        lappend chain_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set tile [$block findInst [format $tile_pattern $t]]
    set tile_x [microns [[$tile getBBox] xMin]]
    set span [expr {[llength $chain_ports] * $pin_spacing + 2}]
    if {$t < $tile_count / 2} {
        set region $tile_x-[expr {$tile_x + $span}]
    } else {
        set tile_end [microns [[$tile getBBox] xMax]]
        set region [expr {$tile_end - $span}]-$tile_end
    }
    set_io_pin_constraint -pin_names $chain_ports -region bottom:$region -group -order
}
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_spacing

# taps and power grid
place_taps $tap_master $tap_distance $macro_halo
build_top_power_grid

join_tile_chains
