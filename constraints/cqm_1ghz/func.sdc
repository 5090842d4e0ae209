# the 1 GHz grade, functional mode: core_clk at 1 GHz, cfg_clk at 500 MHz from the clock gate;
# the port budgets are those of release 1.0 in ps, so the block keeps less of each period
# times in ps, capacitance in fF

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk is core_clk through the gate, which passes one high phase in two, so it is
# created on the gate output with the edges of core_clk that it keeps
set cfg_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *cfg_clock*]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} [get_pins -of_objects $cfg_gate -filter "direction == output"]
set_clock_uncertainty -setup 40 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# mode: functional, scan off
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the macro has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set north_ports [get_ports {grant_* elig_* release_*}]
set south_ports [get_ports {cpl_* credit_*}]
set axi_ports [get_ports s_axi_*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports -filter "direction == output" {cpl_* credit_*}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# scheduler edge, north: 500 ps outside
set north_inputs [get_ports -filter "direction == input" {grant_* release_*}]
set north_outputs [get_ports -filter "direction == output" {grant_* elig_* release_*}]
set_input_delay {*}$core_outside -max 500 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 500 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# mesh edge, south: 650 ps outside
set south_inputs [get_ports -filter "direction == input" {cpl_* credit_*}]
set south_outputs [get_ports -filter "direction == output" {cpl_* credit_*}]
set_input_delay {*}$core_outside -max 650 $south_inputs
set_input_delay {*}$core_outside -min 0 $south_inputs
set_output_delay {*}$core_outside -max 650 $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# axi4-lite, west, on cfg_clk: 1,250 ps outside
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$cfg_outside -max 1250 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 1250 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# resets, clock phase and scan, west: 500 ps outside
set west_inputs [get_ports {core_rst_n cfg_rst_n cfg_phase scan_en scan_in*}]
set_input_delay {*}$core_outside -max 500 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 500 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
