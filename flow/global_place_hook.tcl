source [file join [file dirname [info script]] release_flops.tcl]

# Chains are stitched by location after the last global placement, so that their hops stay
# short through legalization and repair.
if {[env_var_exists_and_non_empty SCAN_STITCH_TCL]} {
  source $::env(SCAN_STITCH_TCL)
}
