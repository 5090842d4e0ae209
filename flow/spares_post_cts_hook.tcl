# release 1.3 after the clock tree: trunk cells kept apart, the grade's own hook (macro clocks,
# clock gate buffers, timing repair, legalization), then the port paths' added margin
source [file join [file dirname [info script]] trunk_padding.tcl]
source [file join [file dirname [info script]] post_cts_hook.tcl]
source [file join [file dirname [info script]] port_margin.tcl]
