`verilator_config

// the packages hold constants for every unit, so a lint of one unit leaves some unread
lint_off -rule UNUSEDPARAM -file "*pv_arith_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*pv_lane_pkg.sv"
