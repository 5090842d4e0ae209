# scan flops replace plain flops before anything is placed
if {[env_var_exists_and_non_empty SCAN_SWAP_TCL]} {
  source $::env(SCAN_SWAP_TCL)
}

source [file join [file dirname [info script]] stripes.tcl]

# pins
source $::env(PIN_PLACEMENT_TCL)
