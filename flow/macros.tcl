# history macros in the south band
set block [ord::get_db_block]
set master_name fakeregfile_128x64
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $master_name} {
    lappend macros [$inst getName]
  }
}

# bank m holds ports 8m to 8m+7, and its instance name sorts to place m
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} {
  utl::error FLW 901 "expected 8 instances of $master_name, found [llength $macros]"
}

set master [[ord::get_db] findMaster $master_name]
set width [ord::dbu_to_microns [$master getWidth]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# Each pair faces one pin channel, so the west macro of a pair is mirrored to turn its pins east.
# A channel takes the pins of two macros, some 420 nets, with room for their hold buffers.
set channel 14.04
set pair_width [expr {2 * $width + $channel}]
set group_width [expr {2 * $pair_width}]

# The east group keeps the west group's offset to the vertical tracks over the pins. Where an
# M5 track crossed the pins of a macro edge, its vias left hundreds of spacing violations.
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set m3_pitch [[[ord::get_db_tech] findLayer M3] getPitch]
set m5_pitch [[[ord::get_db_tech] findLayer M5] getPitch]
set track_period [expr {$m3_pitch * $m5_pitch / [gcd $m3_pitch $m5_pitch]}]
set east_offset [ord::microns_to_dbu [expr {$core_right - $group_width - $core_left}]]
set east_left [expr {$core_left + [ord::dbu_to_microns [expr {$east_offset - $east_offset % $track_period}]]}]
set group_left [list $core_left $east_left]

set positions {}
set index 0
foreach name $macros {
  set group [expr {$index / 4}]
  set pair [expr {($index % 4) / 2}]
  set side [expr {$index % 2}]
  lappend positions [ord::microns_to_dbu [expr {[lindex $group_left $group] + $pair * $pair_width + $side * ($width + $channel)}]]
  incr index
}

# The two macros beside the middle of the band face it, since their read data are muxed
# there. Each keeps the track offset of its neighbour's pin edge, which faces the same way.
proc track_shift {from to period} {
  set shift [expr {($to - $from) % $period}]
  return [expr {$shift > $period / 2 ? $shift - $period : $shift}]
}
set macro_width [$master getWidth]
set orientations {MY R0 MY MY R0 R0 MY R0}
set edge [expr {[lindex $positions 3] + $macro_width}]
lset positions 3 [expr {[lindex $positions 3] + [track_shift $edge [expr {[lindex $positions 2] + $macro_width}] $track_period]}]
lset positions 4 [expr {[lindex $positions 4] + [track_shift [lindex $positions 4] [lindex $positions 5] $track_period]}]

foreach name $macros x $positions orientation $orientations {
  set x [ord::dbu_to_microns $x]
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "macro %-40s %7.3f %7.3f %s" $name $x $core_bottom $orientation]
}

# Pins leave on M4 into the channels, so global placement keeps its logic out of them. The
# blockage is soft, so that hold buffers and legalization can still use it.
set top [expr {[$core yMin] + [$master getHeight]}]
set channels 0
foreach group_x $group_left {
  foreach pair {0 1} {
    set low [ord::microns_to_dbu [expr {$group_x + $pair * $pair_width + $width}]]
    set high [ord::microns_to_dbu [expr {$group_x + $pair * $pair_width + $width + $channel}]]
    [odb::dbBlockage_create $block $low [$core yMin] $high $top] setSoft
    incr channels
  }
}
puts "macro channels: $channels soft placement blockages"
