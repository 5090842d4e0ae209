# Release 1.3, the spare-cell base of the 1 GHz grade: the grade's flow configuration, with the
# settings that differ below, each with its reason
include $(dir $(DESIGN_CONFIG))grade_config.mk

# spare groups made after the last global placement, before the chains are stitched
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/spares_global_place_hook.tcl
export SPARE_LISTING = $(LAYOUT_REPORTS)/spare_groups.txt

# after the tree: clock trunk cells kept apart, and port paths repaired with added margin
export POST_CTS_TCL = $(LAYOUT_DIR)/spares_post_cts_hook.tcl
export TRUNK_PADDING_SITES = 4
export PORT_SETUP_MARGIN = 40
export PORT_MARGIN_REPORT = $(LAYOUT_REPORTS)/port_margin_cts.txt

# global routing: the whole M6 capacity over the macros, trunk cells kept apart
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/spares_route_hook.tcl
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/spares_post_global_route_hook.tcl

# detailed routing: nets that stay in violation through the router's own calls are routed afresh
export POST_DETAIL_ROUTE_TCL = $(LAYOUT_DIR)/spares_post_detail_route_hook.tcl
