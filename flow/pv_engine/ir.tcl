source flow/lib/design.tcl
source flow/lib/floorplan.tcl
source $design_flow/setup.tcl

read_libraries typical
read_db $design_dir/3_place.odb
read_constraints

# the scan swap after the floorplan left the new flops off the supply nets
global_connect
estimate_parasitics -placement

# the platform gives M8 and M9 no resistance, which stops the analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the views of the tiles and memories carry no power, so theirs is set by hand
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tile_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$tile_power_mw * 1e-3}]
    } elseif {$master eq $memory_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$memory_power_mw * 1e-3}]
    }
}

# Bumps on a square pitch for each net, the ground grid shifted by half a pitch along the rows, each a
# pad of bump_pad microns over the top straps.
set die [[ord::get_db_block] getDieArea]
set die_x [microns [$die xMax]]
set die_y [microns [$die yMax]]
foreach {net offset volts} [list VDD [expr {$bump_pitch / 2}] 0.7 VSS $bump_pitch 0.0] {
    set sources $design_dir/reports/$net.bumps.csv
    set file [open $sources w]
    for {set y [expr {$bump_pitch / 2}]} {$y < $die_y} {set y [expr {$y + $bump_pitch}]} {
        for {set x $offset} {$x < $die_x} {set x [expr {$x + $bump_pitch}]} {
            puts $file "$x, $y, $bump_pad, $volts"
        }
    }
    close $file
    analyze_power_grid -net $net -corner typical -vsrc $sources \
        -voltage_file $design_dir/reports/$net.voltage.csv -error_file $design_dir/reports/$net.grid.rpt
}
