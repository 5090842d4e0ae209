# cqm_1ghz_spares: the 1 GHz grade with spare cells for metal-only changes, same outline and pins as release 1.2, ASAP7
kind = "block"
kit = "asap7"

# ceiling, twice the estimate of 48,000 standard cells
cells = 96000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3 mW per macro at 800 MHz, scaled with the clock
[power]
macro_mw.fakeregfile_128x64 = 3.75

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# scheduler edge (north)
[[timing.port]]
name = ["grant_*", "elig_*", "release_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# mesh edge (south)
[[timing.port]]
name = ["cpl_*", "credit_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

# AXI4-Lite (west), on cfg_clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# clock, resets, clock phase and scan (west) in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# sustained throughput of the workload run
[[goal]]
figure = "bench_grant_rate_pct"
min = 100.0

[[goal]]
figure = "bench_completion_rate_pct"
min = 100.0

# the outline of releases 1.1 and 1.2: 170.208 x 106.380 um
[[goal]]
figure = "die_area_um2"
min = 18100.0
max = 18113.0
