# timing view of the routed block at one corner, with no other corner loaded
foreach library $::env([string toupper $::env(MODEL_CORNER)]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
source $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
report_clock_latency -digits 1

write_timing_model -library_name cqm_$::env(MODEL_CORNER) $::env(LIB_FILE)
