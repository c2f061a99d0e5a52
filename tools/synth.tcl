# gatesyn script: SYNTH_TOP, SYNTH_FILES (one source a line), SYNTH_SDC, SYNTH_NETLIST and SYNTH_BLACKBOX
# come from the make flow, the Liberty lists from the kit settings of the root Makefile.
proc env_list {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports [file rootname $netlist]

set_thread_count $::env(THREADS)

# libraries: slow corner, every vt, macros last
foreach lib $::env(LIBS_SS) {
    read_liberty $lib
}
foreach lib [concat [env_list MACRO_LIBS_SS] [env_list BLOCK_LIBS_SS]] {
    read_liberty $lib
}

# the swap after the floorplan needs a scan twin for every flop
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers stay as written so that sign-off can pair them with the rtl
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_R

# sources, without the simulation models
set sources {}
set list [open $::env(SYNTH_FILES)]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "models/*" $line]} continue
    lappend sources $line
}
close $list
set boxes {}
foreach box [env_list SYNTH_BLACKBOX] {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$sources

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# effort by level: the top's feeder and Norton paths need the longer search to leave the layout some slack
set effort [expr {[env_list SYNTH_EFFORT] eq "" ? "medium" : $::env(SYNTH_EFFORT)}]
synthesize -effort $effort -stages $reports.stages
write_hints $reports.stages
write_netlist $netlist

report_results > $reports.results.rpt
report_cell_usage -flat > $reports.cells.rpt
report_checks -path_count 20 > $reports.paths.rpt
