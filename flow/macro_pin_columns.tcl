# Every macro pin sits on M4 at one edge and turns up through V4 onto the M5 tracks beside it.
# Wires running along the pin column on M5 took those tracks and left the first detailed-routing
# call with knots of cut and end-of-line spacing there, so the global router gets half the M5
# room on a strip along each pin edge. M6 is left whole, since every wire across the macro
# band crosses the pin columns on it.
set pin_strip_width 1.0
set pin_strip_adjustment 0.5
set block [ord::get_db_block]
set strips 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      lappend edges [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {[llength $edges] == 0} {
    continue
  }
  set edges [lsort -integer $edges]
  set inst_box [$inst getBBox]
  set middle [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
  set edge [expr {[lindex $edges 0] < $middle ? [$inst_box xMin] : [$inst_box xMax]}]
  set x [ord::dbu_to_microns $edge]
  set region [list [expr {$x - $pin_strip_width}] [ord::dbu_to_microns [$inst_box yMin]] \
    [expr {$x + $pin_strip_width}] [ord::dbu_to_microns [$inst_box yMax]]]
  set_global_routing_region_adjustment $region -layer M5 -adjustment $pin_strip_adjustment
  incr strips
}
puts "macro pin columns: $strips strips of [expr {2 * $pin_strip_width}] um at adjustment $pin_strip_adjustment"
