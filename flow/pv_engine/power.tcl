proc add_straps {grid straps} {
    foreach strap $straps {
        lassign $strap layer width spacing pitch offset
        add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    }
}

# M1 and M2 rails under the rows of the strips and the hub, M5 and M6 straps that carry them up, and
# the M7, M8 and M9 mesh over the whole block, with supply pins on M8 and M9 for the chip's grid. The tiles join the
# mesh from their M6 supply pins through M7. The memories stand upright, so their M4 stripes run along
# the rows and get M5 straps of their own.
proc build_top_power_grid {} {
    global rail_straps rail_connects mesh_straps tile_master memory_master tile_power_layer memory_straps memory_connects macro_halo

    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS

    define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_straps core $rail_straps
    add_straps core $mesh_straps
    foreach layers $rail_connects {
        add_pdn_connect -grid core -layers $layers
    }

    # the kit's rule deck wants the cuts between M6 and M7, and between M8 and M9, further apart than pdngen puts them
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

    define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_master -halo [lrepeat 4 $macro_halo]
    add_pdn_connect -grid tiles -layers [list $tile_power_layer M7] -cut_pitch {0.34 0.08}


    define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_master -halo [lrepeat 4 $macro_halo]
    add_straps memories $memory_straps
    foreach layers $memory_connects {
        add_pdn_connect -grid memories -layers $layers
    }

    # The tiles' abstract leaves their supply layer open for the top's signals, so the core's straps on
    # it would cross the tiles beside the tiles' own straps, and the tiles' grid would join those with
    # a second via at every crossing (21,976 cut spacing faults). The layer is obstructed over each tile
    # while the grid is built.
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $tile_power_layer]
    set covers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tile_master} continue
        set box [$inst getBBox]
        lappend covers [odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    pdngen
    foreach cover $covers {
        odb::dbObstruction_destroy $cover
    }
}
