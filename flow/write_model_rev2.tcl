# timing view of release 1.1: the writer of release 1.0, with the timer set to time the
# inputs of a gate as sign-off does
if {![info exists ::env(PNR_MODEL_TCL)]} {
  error "PNR_MODEL_TCL is not set: run the views of release 1.1 through make views-rev2"
}
source $::env(PNR_MODEL_TCL)
source [file join [file dirname [info script]] write_model.tcl]
