# Release 1.3: the port-register paths are repaired with PORT_SETUP_MARGIN ps of setup margin
# beyond the specification's budgets, by threshold-voltage swaps alone, so that a gate added
# later in the metal alone fits on them. The functional constraints are sourced once with every
# port's maximum delay widened by the margin, the repair runs, and the constraints are sourced
# again as they stand. What each port group reached before and after is written to
# PORT_MARGIN_REPORT, with the specification's budgets.
set margin $::env(PORT_SETUP_MARGIN)
set report_path $::env(PORT_MARGIN_REPORT)
set estimate [expr {[info exists ::env(PORT_MARGIN_ESTIMATE)] ? $::env(PORT_MARGIN_ESTIMATE) : "-placement"}]

# the widened copy of the functional constraints
set stream [open $::env(LAYOUT_SDC) r]
set text [read $stream]
close $stream
set widened {}
set changed 0
foreach line [split $text \n] {
  if {[regexp {^set_(input|output)_delay .* -max ([0-9.]+) } $line -> kind value]} {
    set line [regsub { -max [0-9.]+ } $line " -max [expr {$value + $margin}] "]
    incr changed
  }
  lappend widened $line
}
if {$changed == 0} {
  error "port margin: no maximum port delay in $::env(LAYOUT_SDC)"
}
set widened_sdc $::env(OBJECTS_DIR)/port_margin_func.sdc
set stream [open $widened_sdc w]
puts $stream [join $widened \n]
close $stream

set port_groups {
  north_in  {grant_* release_*} from
  north_out {grant_* elig_* release_*} to
  south_in  {cpl_* credit_*} from
  south_out {cpl_* credit_*} to
  axi_in    {s_axi_*} from
  axi_out   {s_axi_*} to
  west_in   {core_rst_n cfg_rst_n cfg_phase} from
}

proc port_group_slacks {groups} {
  set result {}
  foreach {name pattern side} $groups {
    set direction [expr {$side eq "from" ? "input" : "output"}]
    set ports [get_ports -quiet -filter "direction == $direction" $pattern]
    if {[llength $ports] == 0} {
      error "port margin: no $direction port matches $pattern"
    }
    set paths [find_timing_paths -$side $ports -path_delay max -sort_by_slack -group_path_count 1 \
      -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      lappend result $name "n/a" ""
      continue
    }
    set path [lindex $paths 0]
    lappend result $name [format %.1f [get_property $path slack]] \
      "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
  return $result
}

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
