# The 1 GHz grade: the flow configuration of release 1.0, with the settings that differ below,
# each with its reason
include $(dir $(DESIGN_CONFIG))config.mk

# placement: before repair, each port's buffer is moved beside its pin, so that the pin
# capacitance is one cell's and the timing views carry no pin-to-buffer wire; once legalized,
# those cells are locked, so that timing repair keeps them there
export PRE_RESIZE_TCL = $(LAYOUT_DIR)/grade_resize_hook.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/port_lock.tcl

# scan: the chains' listings go to the grade's reports, beside release 1.0's
export SCAN_REPORT_DIR = $(LAYOUT_REPORTS)
