# Release 1.3: the port-register paths are repaired with PORT_SETUP_MARGIN ps of setup margin
# beyond the specification's budgets, by threshold-voltage swaps alone, so that a gate added
# later in the metal alone fits on them. The functional constraints are sourced once with every
# port's maximum delay widened by the margin, the repair runs, and the constraints are sourced
# again as they stand. What each port group reached before and after is written to
# PORT_MARGIN_REPORT, with the specification's budgets.
set margin $::env(PORT_SETUP_MARGIN)
set report_path $::env(PORT_MARGIN_REPORT)
set estimate [expr {[info exists ::env(PORT_MARGIN_ESTIMATE)] ? $::env(PORT_MARGIN_ESTIMATE) : "-placement"}]

source [file join [file dirname [info script]] port_groups.tcl]

# the widened copy of the functional constraints
set widened_sdc $::env(OBJECTS_DIR)/port_margin_func.sdc
write_widened_sdc $::env(LAYOUT_SDC) $widened_sdc $margin
set port_groups $::port_groups

set_cmd_units -time ps
estimate_parasitics {*}$estimate
set before [port_group_slacks $port_groups]

set_mode func
source $widened_sdc
set_propagated_clock [all_clocks]
estimate_parasitics {*}$estimate
repair_timing -setup -sequence vt_swap -verbose

# the constraints as they stand
set_mode func
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics {*}$estimate
set after [port_group_slacks $port_groups]

set stream [open $report_path w]
puts $stream "# port groups' worst setup slack in ps against the specification's budgets, before and after"
puts $stream "# the repair by threshold-voltage swaps with $margin ps of added margin (flow/port_margin.tcl)"
puts $stream [format "%-10s %8s %8s %8s  %s" group before after target "worst path after"]
foreach {name slack path} $before {name2 slack2 path2} $after {
  set met [expr {$slack2 ne "n/a" && $slack2 >= $margin ? "met" : "short"}]
  puts $stream [format "%-10s %8s %8s %8s  %s (%s)" $name $slack $slack2 $margin $path2 $met]
}
close $stream
puts "port margin: [exec cat $report_path]"
