# Each clock gate goes to the middle of the registers that it drives, so that its enable is the long
# wire and the gated branch stays short. The caller legalizes.
proc place_clock_gates_with_sinks {} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match ICG* [$master getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set count 0
        set x 0
        set y 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [[$iterm getInst] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
        if {!$count} continue
        $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        incr moved
    }
    puts "clock gates placed with their registers: $moved"
}
