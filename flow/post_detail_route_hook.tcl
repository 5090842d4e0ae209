# The router may stop with a few violations left, and a further call goes on from its
# wires, so it is called again up to three times. Violations left after that stop the flow.
proc route_violations {report} {
  set count 0
  set stream [open $report r]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $stream
  return $count
}

set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set violations [route_violations $drc_report]
for {set call 2} {$violations > 0 && $call <= 4} {incr call} {
  puts "detailed route: $violations violations left, call $call"
  detailed_route {*}$::all_args
  set violations [route_violations $drc_report]
}
if {$violations > 0} {
  error "detailed route: $violations violations left after four calls, see $drc_report"
}
