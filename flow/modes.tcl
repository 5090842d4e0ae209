# Scan shift is timed beside the functional mode, so that repairs see its hold paths too. Its
# ports count from core_clk, where the AXI ports count from cfg_clk in the functional mode.
# The first mode named takes the place of the loaded constraints, so both are read again.
set ::clock_tree_built 1
set_mode func
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
source $::env(LAYOUT_SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func
