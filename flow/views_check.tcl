# the views timed alone, with the kit's Liberty of one corner
foreach library $::env([string toupper $::env(VIEW_CORNER)]_LIB_FILES) {
  read_liberty $library
}

# The kit's libraries warn of their own faults, so only what follows this line is judged.
puts "views check: libraries read"
read_verilog $::env(VIEW_NETLIST)
link_design cqm
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

report_checks -path_delay max -digits 1 -format full_clock_expanded
report_checks -path_delay min -digits 1 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -violators
puts "slack setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
puts "views check: done"
