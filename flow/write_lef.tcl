# LEF abstract of the routed block
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
  upvar units units
  return [format %.3f [expr {double($value) / $units}]]
}

proc rect_line {box} {
  upvar units units
  return "RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
}

# pins by edge, in bit order along each
set pins {}
set shapes {}
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lappend boxes [list $layer $box]
      dict lappend shapes $layer $box
    }
  }
  if {[llength $boxes] == 0} {
    utl::error FLW 904 "port [$bterm getName] has no pin shape"
  }
  lassign [lindex $boxes 0] layer box
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    [list north 0 [expr {[$die yMax] - $y}] $x] \
    [list east 1 [expr {[$die xMax] - $x}] [expr {-$y}]] \
    [list south 2 [expr {$y - [$die yMin]}] $x] \
    [list west 3 [expr {$x - [$die xMin]}] [expr {-$y}]]]
  lassign [lindex [lsort -integer -index 2 $distances] 0] side rank distance along
  if {[$bterm getSigType] in {POWER GROUND}} {
    set rank 4
  }
  lappend pins [list $rank $along $bterm $boxes]
}
set pins [lsort -integer -index 0 [lsort -integer -index 1 $pins]]

set lef [open $::env(LEF_FILE) w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO [$block getName]"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN [$block getName] 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
puts $lef "  SYMMETRY X Y ;"

foreach entry $pins {
  lassign $entry rank along bterm boxes
  set name [string map {\\ {}} [$bterm getName]]
  set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT} [$bterm getIoType]]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE [$bterm getSigType] ;"
  puts $lef "    PORT"
  foreach shape $boxes {
    lassign $shape layer box
    puts $lef "      LAYER $layer ;"
    puts $lef "        [rect_line $box]"
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

# Each routing layer is closed over the die less its pins, kept a spacing clear, and less
# the reserved stripes, which are the routing blockages of M6 and M7 and stay open for the
# chip's routes.
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend stripes [[$box getTechLayer] getName] $box
}
puts $lef "  OBS"
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8} {
  set layer [$tech findLayer $layer_name]
  set open [odb::newSetFromRect 0 0 0 0]
  foreach box [expr {[dict exists $shapes $layer_name] ? [dict get $shapes $layer_name] : {}}] {
    set clearance [expr {[$layer getSpacing] + [$layer getWidth]}]
    set pin [odb::newSetFromRect [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    set open [odb::orSet $open $pin]
  }
  foreach box [expr {[dict exists $stripes $layer_name] ? [dict get $stripes $layer_name] : {}}] {
    set open [odb::orSet $open [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  set closed [odb::subtractSet [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $open]
  puts $lef "    LAYER $layer_name ;"
  foreach rect [odb::getRectangles $closed] {
    puts $lef "      [rect_line $rect]"
  }
}
puts $lef "  END"
puts $lef "END [$block getName]"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "abstract: [llength $pins] pins, written to $::env(LEF_FILE)"
