export DESIGN_NAME = cqm
export DESIGN_NICKNAME = cqm
export PLATFORM = asap7

LAYOUT_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))

# netlist and constraints
export SYNTH_NETLIST_FILES = $(LAYOUT_NETLIST)
export SDC_FILE = $(LAYOUT_SDC)
export LAYOUT_SDC
export LAYOUT_SHIFT_SDC
export LAYOUT_REPORTS
export RESERVED_PERIOD_TRACKS
export RESERVED_TRACKS

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
include $(OUTLINE_MK)
export PIN_PLACEMENT_TCL = $(PIN_TCL)
export PRE_FLOORPLAN_TCL = $(LAYOUT_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/floorplan_hook.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/macros.tcl
export TAPCELL_TCL = $(LAYOUT_DIR)/tapcell.tcl
export PDN_TCL = $(LAYOUT_DIR)/pdn.tcl
export SCAN_SWAP_TCL = $(wildcard $(LAYOUT_DIR)/scan_swap.tcl)
export SCAN_STITCH_TCL = $(wildcard $(LAYOUT_DIR)/scan_stitch.tcl)

# placement, with padding set again in every step that places cells
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_DIR)/padding.tcl
export PRE_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/elig_flops.tcl
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/global_place_hook.tcl
export PRE_RESIZE_TCL = $(LAYOUT_DIR)/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(LAYOUT_DIR)/padding.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LAYOUT_DIR)/cts_hook.tcl
export POST_CTS_TCL = $(LAYOUT_DIR)/post_cts_hook.tcl
# ps, the unit of the libraries
export CLOCK_SKEW_LIMIT = 80
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5
export MAX_CLK_ROUTING_LAYER = M6
export FASTROUTE_TCL = $(LAYOUT_DIR)/route_layers.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/route_hook.tcl
export PRE_DETAIL_ROUTE_TCL = $(LAYOUT_DIR)/detail_route_hook.tcl
export POST_DETAIL_ROUTE_TCL = $(LAYOUT_DIR)/post_detail_route_hook.tcl

# final
export PRE_FINAL_REPORT_TCL = $(LAYOUT_DIR)/final_hook.tcl
