# Over the macros, whose obstructions block M2 and M4, M6 is the only horizontal layer, and
# every net that crosses the macro band runs on it. At the flow's adjustment of 0.25 that left
# six tracks a gcell edge, and the grade's last global route overflowed by one track on 28 edges
# over three macros. Nothing in the band above a macro needs room for pin access, so M6 keeps its
# whole capacity from the die's south edge to one micron above the macros and the adjustment
# everywhere north of that. Whole capacity over the macros alone was tried first: the edges
# where a crossing net enters or leaves a macro then held three tracks, and 220 tracks overflowed
# there, against 19 with the flow's adjustment.
#
# The read data of the three east banks cross bank 4 to their multiplexer west of it, and some
# run under the macro in the die's south margin, on M2 and M4 at their adjusted capacity, where
# two edges then stayed full. No cell stands in that margin and the pins on the south edge are
# on M5, so M2 and M4 keep their whole capacity there too.
set adjustment 0.25
set block [ord::get_db_block]
set top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set top [expr {max($top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}
if {$top == 0} {
  error "macro route capacity: no macro"
}

set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set band_top [expr {$top + 1.0}]
set_global_routing_layer_adjustment M6 0.0
set_global_routing_region_adjustment [list 0.0 $band_top $die_x1 $die_y1] -layer M6 -adjustment $adjustment

set core_y0 [ord::dbu_to_microns [[$block getCoreArea] yMin]]
foreach layer {M2 M4} {
  set_global_routing_layer_adjustment $layer 0.0
  set_global_routing_region_adjustment [list 0.0 $core_y0 $die_x1 $die_y1] -layer $layer -adjustment $adjustment
}
puts [format "macro route capacity: M6 whole up to %.2f um, M2 and M4 whole below %.2f um, adjustment %.2f elsewhere" \
  $band_top $core_y0 $adjustment]
