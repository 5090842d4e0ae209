# the 1 GHz grade, scan shift: every flop on core_clk at 100 MHz as in release 1.0, every clock
# gate open through its test enable
# times in ps, capacitance in fF

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mode: scan shift
# scan_en high opens the cfg_clk gate on every edge, so no cfg_clk is created in this mode
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macro has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# every port: 4 ns outside
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$core_outside -max 4000 $data_inputs
set_input_delay {*}$core_outside -min 0 $data_inputs
set_output_delay {*}$core_outside -max 4000 [all_outputs]
set_output_delay {*}$core_outside -min 0 [all_outputs]
