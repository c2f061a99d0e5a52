# floorplan helpers

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc macro_insts {{master_name *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $master_name [$master getName]]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Rows and sites of a core that holds the netlist at the given utilization. Flops are counted at
# the size of their scan twin, and growth stands for the buffers, tree and repairs still to come.
proc core_rows_and_sites {site_name utilization aspect growth scan_master halo {least_width 0}} {
    set db [ord::get_db]
    foreach lib [$db getLibs] {
        if {[set site [$lib findSite $site_name]] ne "NULL"} break
    }
    set scan_area [master_area [$db findMaster $scan_master]]
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macros [expr {$macros + ([microns [$master getWidth]] + 2 * $halo) * ([microns [$master getHeight]] + 2 * $halo)}]
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            set cells [expr {$cells + $scan_area}]
        } else {
            set cells [expr {$cells + [master_area $master]}]
        }
    }
    set core [expr {$cells * $growth / $utilization + $macros}]
    set width [expr {max(sqrt($core / $aspect), $least_width)}]
    set height [expr {$core / $width}]
    set site_width [microns [$site getWidth]]
    set row_height [microns [$site getHeight]]
    puts [format "core for %.0f um2 of cells and %.0f um2 of macros with halos: %.1f x %.1f um" \
        $cells $macros $width $height]
    list [expr {round($height / $row_height)}] [expr {round(ceil($width / $site_width))}] $site_width $row_height
}

# die and core from a count of rows and sites, with the core margin in whole rows and sites
proc initialize_core {site_name rows sites site_width row_height margin} {
    set margin_x [expr {round($margin / $site_width) * $site_width}]
    set margin_y [expr {round($margin / $row_height) * $row_height}]
    set core_x [expr {$margin_x + $sites * $site_width}]
    set core_y [expr {$margin_y + $rows * $row_height}]
    initialize_floorplan -site $site_name \
        -die_area [list 0 0 [expr {$core_x + $margin_x}] [expr {$core_y + $margin_y}]] \
        -core_area [list $margin_x $margin_y $core_x $core_y]
}

# bits of a port bus from the lowest index up, or the scalar port
proc port_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            return [list $port]
        }
        set rest [string range $port [string length $name] end]
        if {[string first $name $port] == 0 && [regexp {^\[(\d+)\]$} $rest -> index]} {
            lappend bits [list $index $port]
        }
    }
    if {![llength $bits]} {
        error "no port $name"
    }
    lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# ports of several buses, each in bit order, one bus after the other
proc ordered_ports {names} {
    set ports {}
    foreach name $names {
        lappend ports {*}[port_bits $name]
    }
    return $ports
}

# a placement keep-out around a macro, which the halo of the rows matches
proc macro_keepout {inst halo} {
    set box [$inst getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set margin [dbu $halo]
    odb::dbBlockage_create [ord::get_db_block] \
        [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
        [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]
}

# The x at which a macro's pin edge keeps clear of the core's straps on the layer above its pins, moved
# from x in the given direction a track at a time. A strap pair over the macro just inside the pin
# edge left the router no way up from the pins.
proc clear_of_straps {x pin_offset direction straps layer core_left clearance} {
    set step 0.048
    while 1 {
        set pin [expr {$x + $pin_offset}]
        set hit 0
        foreach strap $straps {
            lassign $strap strap_layer width spacing pitch offset
            if {$strap_layer ne $layer} continue
            set pair [expr {2 * $width + $spacing}]
            set first [expr {$core_left + $offset}]
            set k [expr {floor(($pin - $clearance - $pair - $first) / $pitch)}]
            for {} {$first + $k * $pitch < $pin + $clearance} {set k [expr {$k + 1}]} {
                set start [expr {$first + $k * $pitch}]
                if {$start + $pair > $pin - $clearance} {
                    set hit 1
                }
            }
        }
        if {!$hit} {
            return $x
        }
        set x [expr {$x + $direction * $step}]
    }
}

proc next_track {tracks position direction} {
    set best ""
    foreach track $tracks {
        if {($direction > 0 && $track >= $position) || ($direction < 0 && $track <= $position)} {
            if {$best eq "" || abs($track - $position) < abs($best - $position)} {
                set best $track
            }
        }
    }
    return $best
}

# Places a macro turned as given, then moves it by less than a track pitch so that its signal pins
# sit on the tracks of their layer: centred across the tracks, and with their inner end on a track
# along them. Off the tracks, wires into the lowest pin of a fakeregfile ran into its VSS stripe.
proc place_macro_on_tracks {inst x y orientation x_direction} {
    set block [ord::get_db_block]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set pin ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin $iterm
            break
        }
    }
    set box [$pin getBBox]
    set body [$inst getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    # the end of the pin inside the macro is where the router's wire stops
    if {[$box xMin] - [$body xMin] < [$body xMax] - [$box xMax]} {
        set pin_x [$box xMax]
    } else {
        set pin_x [$box xMin]
    }
    set layer [[lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set x_tracks [$grid getGridX]
    set y_tracks [$grid getGridY]
    set dx [expr {[next_track $x_tracks $pin_x $x_direction] - $pin_x}]
    set dy [expr {[next_track $y_tracks $pin_y 1] - $pin_y}]
    lassign [$inst getLocation] left bottom
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$left + $dx}] [expr {$bottom + $dy}]
    $inst setPlacementStatus FIRM
}
