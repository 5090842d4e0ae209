# Release 1.3 after detailed routing. The router's further calls go on from its own wires, and in
# the first layout of this release nine violations at the macro pin columns stayed through all
# four calls. The nets that the violations name, supplies aside, are therefore routed afresh:
# their wires are removed and the router is called again, at most twice. What is left after
# that stops the flow, as before.
#
# Clock trunk nets must keep to M5 and M6 beyond the vias and landing pads over each pin. Where
# a trunk pin sat in a reserved M6 stripe, the router once left an M4 jog of 0.67 um beside it,
# so the routed block is read by the acceptance report's stricter reading, and a trunk net that
# it fails is routed afresh in the same way.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set flow_dir [file dirname [info script]]
set hook_failed [catch {source [file join $flow_dir post_detail_route_hook.tcl]} message]
if {$hook_failed && ![string match "detailed route: * violations left after *" $message]} {
  error $message
}

proc violating_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set stream [open $report r]
  while {[gets $stream line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {![string match net:* $source]} {
        continue
      }
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL"} {
        error "detailed route: no net [string range $source 4 end] in the design"
      }
      if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $stream
  return [dict values $nets]
}

proc reroute_nets {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$::all_args
  return [route_violations $::env(REPORTS_DIR)/5_route_drc.rpt]
}

# trunk nets that fail the stricter reading, as named by the acceptance report
proc trunk_nets_off_layers {flow_dir round} {
  set def $::env(RESULTS_DIR)/5_2_route_trunks.def
  set report $::env(REPORTS_DIR)/5_route_trunks_$round.rst
  write_def $def
  file delete $report
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  catch {exec python3 [file join $flow_dir .. scripts acceptance_report.py] --def $def --lef {*}$lefs \
           --period-tracks $::env(RESERVED_PERIOD_TRACKS) --reserved-tracks $::env(RESERVED_TRACKS) \
           --trunk-access single-pin --out $report} output
  file delete $def
  if {![file exists $report]} {
    error "detailed route: the acceptance report was not written: $output"
  }
  set stream [open $report r]
  set text [read $stream]
  close $stream
  set start [string first "\nClock trunk layers\n" $text]
  set end [string first "\nPadding\n" $text]
  if {$start < 0 || $end < $start
      || ![regexp {\*\*(PASS|FAIL)\*\*: ([^\n]*)} [string range $text $start $end] -> verdict figure]} {
    error "detailed route: no clock trunk section in $report"
  }
  set body [string range $text $start $end]
  puts "trunk shapes, round $round: $verdict $figure"
  set block [ord::get_db_block]
  set nets {}
  foreach {line name} [regexp -all -inline -line {^\* (\S+): (?:wire|via) on M[0-9]} $body] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "detailed route: no net $name, named in $report"
    }
    dict set nets $name $net
  }
  if {$verdict eq "FAIL" && [dict size $nets] == 0} {
    error "detailed route: the clock trunk section of $report fails and names no net"
  }
  return [dict values $nets]
}

set calls_report [open $::env(REPORTS_DIR)/5_route_calls.txt a]
set violations [expr {$hook_failed ? 1 : 0}]
for {set round 1} {$violations > 0 && $round <= 2} {incr round} {
  set nets [violating_nets $drc_report]
  if {[llength $nets] == 0} {
    close $calls_report
    error "detailed route: violations left on supply nets alone, see $drc_report"
  }
  file copy -force $drc_report [file rootname $drc_report]_reroute$round.rpt
  set violations [reroute_nets $nets]
  puts $calls_report "reroute $round of [llength $nets] nets ([join [lmap net $nets {$net getName}] { }]): $violations violations"
}
if {$violations > 0} {
  close $calls_report
  error "detailed route: $violations violations left after rerouting the nets that they name, see $drc_report"
}

for {set round 1} {$round <= 3} {incr round} {
  set nets [trunk_nets_off_layers $flow_dir $round]
  if {[llength $nets] == 0} {
    puts $calls_report "trunk shapes, round $round: none off M5 and M6 beyond pin access"
    break
  }
  if {$round == 3} {
    close $calls_report
    error "detailed route: trunk nets still off M5 and M6 after two reroutes: [join [lmap net $nets {$net getName}] { }]"
  }
  set violations [reroute_nets $nets]
  puts $calls_report "trunk reroute $round of [llength $nets] nets ([join [lmap net $nets {$net getName}] { }]): $violations violations"
  if {$violations > 0} {
    close $calls_report
    error "detailed route: $violations violations after rerouting trunk nets, see $drc_report"
  }
}
close $calls_report
