# scan insertion by odb: swap after the floorplan, stitch after a first global placement

proc port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# Every plain flop becomes the x1 scan flop of its edge and threshold voltage. Both keep D and QN,
# so the functional logic is untouched; SE joins scan_en and SI stays open until stitching.
proc swap_scan_flops {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [port_net $scan_enable]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx[0-9]+_ASAP7_75t_([A-Z]+)$} $master_name -> edge vt]} continue
        set scan_master [$db findMaster SDF${edge}x1_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops swapped"

    # synthesis ties the test enable of the clock gates it infers low, which would stop every
    # flop behind them during shift, so each gate's SE joins scan_en and loose tie cells go
    set rewired 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test_pin [$inst findITerm SE]
        set old_net [$test_pin getNet]
        if {$old_net eq $enable_net} continue
        $test_pin disconnect
        $test_pin connect $enable_net
        incr rewired
        if {$old_net eq "NULL" || [llength [$old_net getITerms]] != 1} continue
        set driver [[lindex [$old_net getITerms] 0] getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old_net
        }
    }
    puts "scan: $rewired clock gates take scan_en"
    return $swapped
}

# the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops of one clock in count chains: vertical stripes of equal count, each chain going up the
# west half of its stripe and down the east half, so that it starts and ends at the south edge.
proc order_chains {flops count} {
    set placed [lmap inst $flops { list {*}[inst_center $inst] $inst }]
    set placed [lsort -integer -index 0 $placed]
    set total [llength $placed]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set stripe [lrange $placed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $stripe] / 2}]
        set up [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
        lappend chains [lmap entry [concat $up $down] { lindex $entry 2 }]
    }
    return $chains
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The buffer that drives a scan output. The netlist ties the output low, through a buffer or
# straight from a tie cell; the buffer is kept, and a tie cell left without loads goes.
proc scan_out_buffer {out_net buffer_master name} {
    set buffer ""
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
            set buffer $driver
        } else {
            $iterm disconnect
            odb::dbInst_destroy $driver
        }
    }
    if {$buffer eq ""} {
        set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $buffer_master] $name]
        [$buffer findITerm Y] connect $out_net
    }
    set input [$buffer findITerm A]
    set tie_net [$input getNet]
    if {$tie_net ne "NULL"} {
        $input disconnect
        remove_unloaded_ties $tie_net
    }
    return $buffer
}

proc remove_unloaded_ties {net} {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# Stitch the scan flops into the chains of plan, a dict from clock port to the indices of its
# chains. No chain may end on a flop that matches a pattern of avoid_last (a synchronizer's first
# stage), and each scan output gets a buffer of its own. Returns the chains, a dict from index to
# clock and flops.
proc stitch_scan_chains {plan scan_in scan_out buffer_master {avoid_last {}}} {
    set block [ord::get_db_block]
    set domains {}
    foreach flop [scan_flops] {
        dict lappend domains [clock_source [[$flop findITerm CLK] getNet]] $flop
    }
    dict for {clock flops} $domains {
        if {![dict exists $plan $clock]} {
            error "scan: [llength $flops] flops on clock '$clock', which has no chains"
        }
    }
    set stitched {}
    dict for {clock indices} $plan {
        set chains [order_chains [dict get $domains $clock] [llength $indices]]
        foreach index $indices chain $chains {
            set last [lindex $chain end]
            foreach pattern $avoid_last {
                if {[string match $pattern [$last getName]]} {
                    set chain [linsert [lrange $chain 0 end-1] 0 $last]
                    break
                }
            }
            set previous [port_net "$scan_in\[$index\]"]
            foreach flop $chain {
                [$flop findITerm SI] connect $previous
                set previous [output_net $flop QN]
            }
            set out_net [port_net "$scan_out\[$index\]"]
            set buffer [scan_out_buffer $out_net $buffer_master "scan_out_buffer_$index"]
            [$buffer findITerm A] connect $previous
            dict set stitched $index [list $clock $chain]
        }
    }
    write_chain_report $stitched
    return $stitched
}

proc write_chain_report {chains} {
    set report [open $::design_dir/reports/scan_chains.rpt w]
    foreach index [lsort -integer [dict keys $chains]] {
        lassign [dict get $chains $index] clock chain
        puts $report [format "chain %2d clock %s flops %5d first %s last %s" \
            $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }
    close $report
}

proc connect_input {iterm net} {
    set current [$iterm getNet]
    if {$current eq $net} return
    if {$current ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc pin_center {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest_flop {flops point exclude} {
    lassign $point px py
    set best ""
    foreach flop $flops {
        set skip 0
        foreach pattern $exclude {
            if {[string match $pattern [$flop getName]]} {
                set skip 1
                break
            }
        }
        if {$skip} continue
        lassign [inst_center $flop] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    return $best
}

# Once the stitched netlist is placed, each chain of the given ones takes the flop nearest its scan
# output as its last and the flop nearest its scan input as its first, out of any chain of its clock,
# and the chains are stitched again. Neither end matches a pattern of exclude. The stripes of
# order_chains spread over the whole block, while the pins stand together, so the stripes' own ends
# can lie far from the pins and on registers that the port's clock reference does not describe.
proc move_chain_ends {chains scan_in scan_out exclude} {
    set block [ord::get_db_block]
    set clocks [lsort -unique [lmap {index entry} $chains { lindex $entry 0 }]]
    foreach clock $clocks {
        set indices [lsort -integer [lmap {index entry} $chains {
            expr {[lindex $entry 0] eq $clock ? $index : [continue]}
        }]]
        set free [concat {*}[lmap index $indices { lindex [dict get $chains $index] 1 }]]
        set ends {}
        foreach index $indices {
            set last [nearest_flop $free [pin_center "$scan_out\[$index\]"] $exclude]
            set free [lsearch -all -inline -exact -not $free $last]
            set first [nearest_flop $free [pin_center "$scan_in\[$index\]"] $exclude]
            set free [lsearch -all -inline -exact -not $free $first]
            if {$last eq "" || $first eq ""} {
                error "scan: chain $index has too few flops to move its ends"
            }
            dict set ends $index [list $first $last]
        }
        set moved [concat {*}[dict values $ends]]
        foreach index $indices {
            lassign [dict get $ends $index] first last
            set body [lmap flop [lindex [dict get $chains $index] 1] {
                expr {$flop in $moved ? [continue] : $flop}
            }]
            set chain [list $first {*}$body $last]
            set previous [port_net "$scan_in\[$index\]"]
            foreach flop $chain {
                connect_input [$flop findITerm SI] $previous
                set previous [output_net $flop QN]
            }
            set out_net [port_net "$scan_out\[$index\]"]
            foreach iterm [$out_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    connect_input [[$iterm getInst] findITerm A] $previous
                }
            }
            dict set chains $index [list $clock $chain]
        }
    }
    write_chain_report $chains
    return $chains
}
