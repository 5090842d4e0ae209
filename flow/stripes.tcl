# reserved chip tracks on M6 and M7
set block [ord::get_db_block]
set die [$block getDieArea]
set period_tracks $::env(RESERVED_PERIOD_TRACKS)

foreach layer_name {M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [$layer getPitch]
  set band_tracks $::env(RESERVED_TRACKS)
  if {[info exists ::env(RESERVED_TRACKS_$layer_name)] && $::env(RESERVED_TRACKS_$layer_name) ne ""} {
    set band_tracks $::env(RESERVED_TRACKS_$layer_name)
  }
  set period [expr {$pitch * $period_tracks}]
  set width [expr {$pitch * $band_tracks}]

  # each band sits in the middle of its period, counted from the die origin, unless the
  # first reserved track is given
  set low [expr {($period - $width) / 2}]
  if {[info exists ::env(RESERVED_FIRST_TRACK)] && $::env(RESERVED_FIRST_TRACK) ne ""} {
    set low [expr {$pitch * $::env(RESERVED_FIRST_TRACK)}]
  }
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
