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
dict for {unit area} $unit_area {
    set cell_area [expr {$cell_area + $area}]
}
dict for {unit area} [lsort -stride 2 -index 1 -real -decreasing $unit_area] {
    if {$area > 1.0} {
        puts [format "cells of %-16s %7.0f um2" $unit $area]
    }
}

# Outline. The tile row sets the width and one tile the height: the core is the tile with its keep-out
# and a strip of rows along the north and south edges, full width, for the band registers, their
# repeaters and the clock tree. The top's own logic and the frame memories stand in a hub between
# tiles 3 and 4 that spans the core's height, as wide as the utilization target needs once the
# strips count as free area.
set strip [expr {$band_strip_rows * $row_height}]
set height [ceil_rows [expr {$tile_height + 2 * ($macro_halo + $strip)}]]
set row_width [expr {$tile_count * $tile_width + ($tile_count - 2) * $tile_channel + 4 * $macro_halo}]

# Memories stand upright in a column at each side of the hub, with their pin edges facing the logic
# between the columns. Memories that do not fit the two columns start a third at the hub's centre.
set memory_count [llength $memories]
set stack_pitch [expr {$memory_height + $memory_gap}]
set stack [expr {int(($height - 2 * $macro_halo + $memory_gap) / $stack_pitch)}]
set columns [expr {min(2, ($memory_count + $stack - 1) / $stack)}]
set column_counts [lrepeat $columns $stack]
set leftover [expr {$memory_count - $columns * $stack}]
if {$leftover > 0} {
    lappend column_counts $leftover
} elseif {$leftover < 0} {
    set column_counts [list [expr {($memory_count + 1) / 2}] [expr {$memory_count / 2}]]
}
set column_width [expr {$memory_width + 2 * $macro_halo}]
set memory_keepout 0.0
foreach count $column_counts {
    set memory_keepout [expr {$memory_keepout + $column_width * ($count * $memory_height + ($count - 1) * $memory_gap + 2 * $macro_halo)}]
}

set free_needed [expr {$cell_area / $utilization}]
set hub_width [expr {($free_needed + $memory_keepout - $row_width * 2 * $strip) / $height}]
set hub_width [expr {max($hub_width, [llength $column_counts] * $column_width + $least_logic_width)}]
set hub_width [expr {ceil($hub_width / $site_width / 2) * 2 * $site_width}]
set width [expr {$row_width + $hub_width}]
puts [format "outline: core %.2f x %.2f um, hub %.2f um wide, memory columns %s, strips %.2f um, cells %.0f um2" \
    $width $height $hub_width $column_counts $strip $cell_area]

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

# tiles in one row, west to east by index, the hub between tiles 3 and 4
set tile_y [expr {$core_y + $strip + $macro_halo}]
set tile_x [expr {$core_x + $macro_halo}]
for {set t 0} {$t < $tile_count} {incr t} {
    set name [format $tile_pattern $t]
    place_macro -macro_name $name -orientation R0 -location [list $tile_x $tile_y]
    set tile_x [expr {$tile_x + $tile_width + ($t == $tile_count / 2 - 1 ? $hub_width + 2 * $macro_halo : $tile_channel)}]
    set tile [$block findInst $name]
    $tile setPlacementStatus FIRM
    macro_keepout $tile $macro_halo
}
set hub_left [expr {$middle_x - $hub_width / 2}]
set hub_right [expr {$middle_x + $hub_width / 2}]

# The west column is mirrored, so that its pins face east. Each column is centred in the core's height,
# and the third, if any, stands at the hub's centre facing west.
set ordered [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories]
set column_x [list [expr {$hub_left + $macro_halo}] [expr {$hub_right - $macro_halo - $memory_width}] \
    [expr {$middle_x - $memory_width / 2}]]
set column_orient {MY R0 R0}
set column_direction {1 -1 -1}
set next 0
foreach count $column_counts x $column_x orient $column_orient direction $column_direction {
    if {$count eq ""} break
    set column_height [expr {$count * $memory_height + ($count - 1) * $memory_gap}]
    set y [expr {$core_y + round(($height - $column_height) / 2 / $row_height) * $row_height}]
    for {set m 0} {$m < $count} {incr m} {
        set pin_offset [expr {$orient eq "MY" ? $memory_width : 0}]
        set clear_x [clear_of_straps $x $pin_offset $direction $rail_straps M5 $core_x $strap_clearance]
        place_macro_on_tracks [lindex $ordered $next] $clear_x $y $orient $direction
        set y [expr {$y + $stack_pitch}]
        incr next
    }
}
foreach memory $memories {
    macro_keepout $memory $macro_halo
}

# Pins. The link sits in the middle of the north edge with clk and rst_n at its centre, in two halves of
# 290 pins, so that every link pin lies over the hub: the requests and the results of inputs 0 and 1
# west of the centre, the results' handshake and the results of inputs 2 to 7 east of it. The frame
# stream is at the middle of the south edge with the top's own scan chains west of it, the ring east
# of it, and each tile's chains lie under the tile.
set die_width [microns [$die xMax]]
set middle [expr {$die_width / 2}]
set top [microns [$die yMax]]
place_pin -pin_name clk -layer $pin_layer -location [list $middle $top] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer -location [list [expr {$middle - 2 * $pin_spacing}] $top] -force_to_die_boundary
set results [port_bits lk_out_data]
set west_link [concat [ordered_ports {lk_in_valid lk_in_ready lk_in_data}] [lrange $results 0 95]]
set east_link [concat [ordered_ports {lk_out_valid lk_out_ready}] [lrange $results 96 end]]
set_io_pin_constraint -pin_names $west_link \
    -region top:[expr {$middle - [llength $west_link] * $pin_spacing - 4}]-[expr {$middle - 4 * $pin_spacing}] -group -order
set_io_pin_constraint -pin_names $east_link \
    -region top:[expr {$middle + 2 * $pin_spacing}]-[expr {$middle + [llength $east_link] * $pin_spacing + 4}] -group -order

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
source $design_flow/bands.tcl
