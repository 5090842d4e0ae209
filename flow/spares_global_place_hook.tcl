# release 1.3: the spare groups are made after the last global placement, and the chains are
# then stitched through their flops with every other scan flop
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] global_place_hook.tcl]
