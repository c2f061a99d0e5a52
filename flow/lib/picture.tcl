# a picture of a saved stage, drawn by openroad: PICTURE_DEF to PICTURE_PNG
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options {}
foreach {control value} {
    "Rows/asap7sc7p5t" false
    "Tracks/Pref" false
    "Tracks/Non Pref" false
    "Nets/Power" false
    "Nets/Ground" false
} {
    lappend options -display_option [list $control $value]
}
if {![info exists ::env(PICTURE_WIRES)]} {
    lappend options -display_option {"Nets/Signal" false} -display_option {"Nets/Clock" false}
}
# a part of the die, as x0 y0 x1 y1 in microns, or the die's height between two instances
if {[info exists ::env(PICTURE_AREA)]} {
    lappend options -area $::env(PICTURE_AREA)
} elseif {[info exists ::env(PICTURE_BETWEEN)]} {
    set block [ord::get_db_block]
    lassign $::env(PICTURE_BETWEEN) west east
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    lappend options -area [list [expr {double([[[$block findInst $west] getBBox] xMax]) / $units}] \
        [expr {double([$die yMin]) / $units}] [expr {double([[[$block findInst $east] getBBox] xMin]) / $units}] \
        [expr {double([$die yMax]) / $units}]]
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image {*}$options -width $width $::env(PICTURE_PNG)
