source $design_flow/power.tcl
source $design_flow/chains.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set tile_lef [$db findMaster $tile_master]
set memory_lef [$db findMaster $memory_master]
set tile_width [microns [$tile_lef getWidth]]
set tile_height [microns [$tile_lef getHeight]]
set memory_width [microns [$memory_lef getHeight]]
set memory_height [microns [$memory_lef getWidth]]
set memories [macro_insts $memory_master]
foreach lib [$db getLibs] {
    if {[set site_lef [$lib findSite $site]] ne "NULL"} break
}
set row_height [microns [$site_lef getHeight]]
set site_width [microns [$site_lef getWidth]]

# cell area of each band, flops at the size of their scan twin
set scan_area [master_area [$db findMaster $scan_master]]
set north_area 0.0
set south_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [master_area $master]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set area $scan_area
    }
    set north 0
    foreach pattern $north_units {
        if {[string match $pattern [$inst getName]]} {
            set north 1
        }
    }
    if {$north} {
        set north_area [expr {$north_area + $area * $layout_growth}]
    } else {
        set south_area [expr {$south_area + $area * $layout_growth}]
    }
}

# Outline. The tile row sets the width. The south band must hold the memories with rows for the frame
# store and feeder above them, and the north band takes what is left of the area that the cells need
# at the utilization target. Rows inside the tiles' halos hold no cells, so each band is a halo taller.
set width [expr {$tile_count * $tile_width + ($tile_count - 1) * $tile_channel + 2 * $tile_row_margin}]
set memory_row [expr {$tile_count * $memory_width + ($tile_count - 1) * $memory_gap + 2 * $macro_halo}]
set memory_block [expr {$memory_row * ($memory_height + $macro_halo)}]
set south_least [expr {$memory_height + 2 * $macro_halo + $south_band_rows * $row_height}]
set south_height [expr {max($south_least, ($south_area / $utilization + $memory_block) / $width + $macro_halo)}]
set south_height [expr {ceil($south_height / $row_height) * $row_height}]
set south_free [expr {$width * ($south_height - $macro_halo) - $memory_block}]
set needed [expr {($north_area + $south_area) / $utilization}]
set north_height [expr {max($north_band_least, ($needed - $south_free) / $width + $macro_halo)}]
set north_height [expr {ceil($north_height / $row_height) * $row_height}]
set height [expr {$south_height + $tile_height + $north_height}]
puts [format "outline: core %.2f x %.2f um, south band %.2f um, north band %.2f um, cells %.0f + %.0f um2" \
    $width $height $south_height $north_height $south_area $north_area]

initialize_floorplan -site $site -rows [expr {round($height / $row_height)}] \
    -sites [expr {round($width / $site_width)}] -core_space $core_margin
source $::env(KIT_TRACKS)

set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]

# tiles in one row, west to east by index, on the south band
for {set t 0} {$t < $tile_count} {incr t} {
    set name [format $tile_pattern $t]
    place_macro -macro_name $name -orientation R0 \
        -location [list [expr {$core_x + $tile_row_margin + $t * ($tile_width + $tile_channel)}] [expr {$core_y + $south_height}]]
    set tile [$block findInst $name]
    $tile setPlacementStatus FIRM
    macro_keepout $tile $macro_halo
}

# frame memories side by side at the centre of the south edge, turned so that their pins face north to
# the feeder, memory t under the middle of the row in input order
set memory_x [expr {$core_x + ($width - $tile_count * $memory_width - ($tile_count - 1) * $memory_gap) / 2}]
foreach memory [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories] {
    place_macro -macro_name [$memory getName] -orientation $memory_orientation -location [list $memory_x $core_y]
    $memory setPlacementStatus FIRM
    macro_keepout $memory $macro_halo
    set memory_x [expr {$memory_x + $memory_width + $memory_gap}]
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
