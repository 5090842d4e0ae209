# reserved chip tracks on M6 and M7
set block [ord::get_db_block]
set die [$block getDieArea]
set period_tracks $::env(RESERVED_PERIOD_TRACKS)
set band_tracks $::env(RESERVED_TRACKS)

foreach layer_name {M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [$layer getPitch]
  set period [expr {$pitch * $period_tracks}]
  set width [expr {$pitch * $band_tracks}]

  # each band sits in the middle of its period, counted from the die origin
  set low [expr {($period - $width) / 2}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set extent [$die yMax]
  } else {
    set extent [$die xMax]
  }

  set bands 0
  for {} {$low + $width <= $extent} {incr low $period} {
    set high [expr {$low + $width}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      odb::dbObstruction_create $block $layer [$die xMin] $low [$die xMax] $high
    } else {
      odb::dbObstruction_create $block $layer $low [$die yMin] $high [$die yMax]
    }
    incr bands
  }
  puts "reserved tracks: $bands bands on $layer_name, [ord::dbu_to_microns $width] um in every [ord::dbu_to_microns $period] um"
}
