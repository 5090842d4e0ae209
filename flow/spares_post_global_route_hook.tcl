# Detailed routing starts only with no global-route overflow left. The router writes a
# congestion report only where edges overflow, so the reports are removed before the stage
# (flow/spares_route_hook.tcl) and any report found now is this run's.
set overflow 0
set reports [lsort [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt]]
set last $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
foreach report [list $::env(REPORTS_DIR)/congestion.rpt $::env(REPORTS_DIR)/congestion_post_repair_design.rpt \
                  $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt $last] {
  if {![file exists $report]} {
    continue
  }
  set stream [open $report r]
  set edges [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  puts "global route: $edges congested gcell edges in [file tail $report]"
  if {$report eq $last} {
    set overflow $edges
  }
}
if {$overflow > 0} {
  error "global route: $overflow gcell edges overflow after the last repair, see $last"
}
puts "global route: no overflow after the last repair"
