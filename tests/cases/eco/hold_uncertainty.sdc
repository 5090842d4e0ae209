# core_clk hold uncertainty raised from 8 to 20 ps, so that the narrow hold paths fail
set_clock_uncertainty -hold 20 [get_clocks core_clk]
