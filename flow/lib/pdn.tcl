# power grid: rails on M1 and M2 under the rows, straps as given, supply pins on the top strap layer

proc build_power_grid {straps connects pin_layer macro_straps macro_connects macro_halo} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS

    define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    foreach strap $straps {
        lassign $strap layer width spacing pitch offset
        add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    }
    foreach layers $connects {
        add_pdn_connect -grid core -layers $layers
    }

    # the macros' own straps, which the core straps above them join
    define_pdn_grid -name macros -voltage_domains CORE -macro -halo [lrepeat 4 $macro_halo] -default
    foreach strap $macro_straps {
        lassign $strap layer width spacing pitch offset
        add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    }
    foreach layers $macro_connects {
        add_pdn_connect -grid macros -layers $layers
    }

    pdngen
}

proc place_taps {master distance halo} {
    tapcell -tapcell_master $master -endcap_master $master -distance $distance \
        -halo_width_x $halo -halo_width_y $halo
}
