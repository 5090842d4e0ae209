# Release 1.3: the port groups whose setup paths keep an added margin for a gate added later in
# the metal alone, the worst setup slack of each group, and the functional constraints with
# every port's maximum delay widened by a margin. Sourced by the repair after the clock tree
# (flow/port_margin.tcl) and by the post-route ECO stage (flow/eco_scene.tcl,
# flow/eco_signoff.tcl).

# name, port pattern, and whether the group's paths start or end at its ports
set ::port_groups {
  north_in  {grant_* release_*} from
  north_out {grant_* elig_* release_*} to
  south_in  {cpl_* credit_*} from
  south_out {cpl_* credit_*} to
  axi_in    {s_axi_*} from
  axi_out   {s_axi_*} to
  west_in   {core_rst_n cfg_rst_n cfg_phase} from
}

# {name slack path ...} of each group's worst setup path, slack in the current time unit and
# n/a for a group with no timed path; the scenes as find_timing_paths takes them, or all
proc port_group_slacks {groups {scenes {}}} {
  set result {}
  set scene_args [expr {[llength $scenes] ? [list -scenes $scenes] : {}}]
  foreach {name pattern side} $groups {
    set direction [expr {$side eq "from" ? "input" : "output"}]
    set ports [get_ports -quiet -filter "direction == $direction" $pattern]
    if {[llength $ports] == 0} {
      error "port groups: no $direction port matches $pattern"
    }
    set paths [find_timing_paths -$side $ports -path_delay max -sort_by_slack -group_path_count 1 \
      -endpoint_path_count 1 {*}$scene_args]
    if {[llength $paths] == 0} {
      lappend result $name "n/a" ""
      continue
    }
    set path [lindex $paths 0]
    lappend result $name [format %.3f [get_property $path slack]] \
      "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
  return $result
}

# writes a copy of the constraints in SOURCE with every maximum port delay raised by MARGIN (in
# the constraints' unit) to TARGET, and fails on constraints with no such delay
proc write_widened_sdc {source target margin} {
  set stream [open $source r]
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
    error "port groups: no maximum port delay in $source"
  }
  set stream [open $target w]
  puts $stream [join $widened \n]
  close $stream
  return $changed
}
