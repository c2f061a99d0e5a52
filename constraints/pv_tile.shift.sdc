# times in ps, capacitance in fF

# scan shift clock, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the register files come with a typical view only, so they carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# scan_en is held high while shifting: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# port electrical
set data_inputs [get_ports {rst_n scan_in* step_* op_* cfg_*}]
set data_outputs [get_ports {scan_out* res_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 10 $data_outputs
set_max_transition 200 [current_design]

# port budgets, split as in functional mode (60% of the period outside)
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 6000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 6000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
