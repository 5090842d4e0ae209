# release 1.3 before global routing: the grade's own hook, the whole M6 capacity over the
# macros and the trunk cells kept apart in the legalizations after repair

# congestion reports of an earlier run
file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt]

source [file join [file dirname [info script]] route_hook.tcl]
source [file join [file dirname [info script]] macro_route_capacity.tcl]
source [file join [file dirname [info script]] trunk_padding.tcl]
