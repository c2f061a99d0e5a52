# times in ps, capacitance in fF

# core clock
create_clock -name clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the register files come with a typical view only, so they carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# scan_en is held low in functional mode; shifting is timed in the shift mode at 100 MHz
set_case_analysis 0 [get_ports scan_en]

# port electrical
set data_inputs [get_ports {rst_n scan_in* step_* op_* cfg_*}]
set data_outputs [get_ports {scan_out* res_*}]
if {![info exists ::sdc_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
}
set_load 10 $data_outputs
set_max_transition 200 [current_design]

# port budgets
# Every tile port is registered on both sides: a register of the top drives each input through the wire
# from its band, and the tile's port register sits right behind the pin (outputs likewise). The outside
# carries the long wire, so it is given 500 ps (60% of the period) and the tile 333 ps less uncertainty.
# Hold takes no credit for the outside register's clock-to-output.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 500 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 500 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
