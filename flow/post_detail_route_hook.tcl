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
file copy -force $drc_report [file rootname $drc_report]_call1.rpt
set calls_report [open $::env(REPORTS_DIR)/5_route_calls.txt w]
puts $calls_report "call 1: $violations violations"
set call 1
while {$violations > 0 && $call < 4} {
  incr call
  puts "detailed route: $violations violations left, call $call"
  detailed_route {*}$::all_args
  set violations [route_violations $drc_report]
  puts $calls_report "call $call: $violations violations"
}
puts $calls_report "detailed route calls: $call"
close $calls_report
if {$violations > 0} {
  error "detailed route: $violations violations left after $call calls, see $drc_report"
}
