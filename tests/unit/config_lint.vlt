`verilator_config

// the packages hold constants for several units, so a lint of one unit leaves some unread
lint_off -rule UNUSEDPARAM -file "*pv_arith_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*pv_feeder_pkg.sv"
