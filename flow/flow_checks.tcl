# checks of a placed database that stop the flow: unconstrained endpoints, constraints that
# match nothing, macros off the grid or overlapping, supply pins left unconnected
# Reads ODB_FILE and the constraints in FLOW_CHECK_SDC, writes FLOW_CHECK_REPORT.

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB_FILE)

set failures 0
set report [open $::env(FLOW_CHECK_REPORT) w]
proc verdict {name count text} {
  upvar report report failures failures
  if {$count == 0} {
    puts $report "PASS $name: 0 $text"
  } else {
    puts $report "FAIL $name: $count $text"
    incr failures
  }
}

# constraints that match nothing: every query of the SDC must find its objects
set unmatched 0
set ::flow_check_unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command flow_check_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [flow_check_COMMAND {*}$args]
    if {[llength $found] == 0} {
      lappend ::flow_check_unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(FLOW_CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename flow_check_$command $command
}
foreach query $::flow_check_unmatched {
  puts $report "  unmatched: $query"
}
verdict constraints [llength $::flow_check_unmatched] "queries of the constraints matched nothing"

# unconstrained endpoints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
with_output_to_variable out {check_setup -verbose -unconstrained_endpoints}
set lines [lsearch -all -inline -regexp [split $out "\n"] {^\s+\S}]
foreach line [lrange $lines 0 19] {
  puts $report "  $line"
}
verdict endpoints [llength $lines] "unconstrained endpoints"

# macros: placed, fixed, on the manufacturing grid, inside the core, apart
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set bad_macros {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend bad_macros "$name not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend bad_macros "$name off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad_macros "$name outside the core"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend bad_macros "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach line $bad_macros {
  puts $report "  $line"
}
verdict macros [llength $bad_macros] "illegal macros of [llength $boxes]"

# supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      if {$open_supplies < 20} {
        puts $report "  [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
      incr open_supplies
    }
  }
}
verdict supplies $open_supplies "unconnected supply pins"

close $report
if {$failures > 0} {
  puts "flow checks: $failures failed, see $::env(FLOW_CHECK_REPORT)"
  exit 1
}
puts "flow checks: all passed"
