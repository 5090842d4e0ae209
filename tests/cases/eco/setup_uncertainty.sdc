# core_clk setup uncertainty raised from 40 to 160 ps, so that the longest paths fail
set_clock_uncertainty -setup 160 [get_clocks core_clk]
