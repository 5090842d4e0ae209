source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] macro_pin_columns.tcl]
source [file join [file dirname [info script]] clock_trunks.tcl]

# port delays measured from the tree again, in both modes
source [file join [file dirname [info script]] modes.tcl]
