# One cell beside each pin, so that a port's capacitance is one cell's and no long wire lies
# between a pin and its first or last cell. Port buffering gave every data port a buffer but
# left it where global placement put it, up to 100 um from its pin. Each buffer, and each
# register that drives an output alone, is moved to the core edge at its pin before the
# design is repaired, so that repair buffers the long side inside. Inputs that port buffering
# skips (those held by case analysis) get a buffer of their own. Clock ports are left to the
# clock tree, whose root buffer is placed at the pin.
# hooks are sourced inside a procedure, so what the procedures share is global
set block [ord::get_db_block]
set ::port_core [$block getCoreArea]
set ::port_die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set ::port_site_width [$site getWidth]
set ::port_row_height [$site getHeight]
set port_buffer_cell BUFx4_ASAP7_75t_L

proc port_side {x y die} {
  set distances [list \
    [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
    [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]
  return [lindex [lsort -integer -index 1 $distances] 0 0]
}

# the place next to a pin, on the core edge that faces it
proc port_place {bterm inst} {
  set core $::port_core
  set site_width $::port_site_width
  set row_height $::port_row_height
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set width [[$inst getMaster] getWidth]
  switch [port_side $pin_x $pin_y $::port_die] {
    west {
      set x [$core xMin]
      set y [expr {$pin_y - $row_height / 2}]
    }
    east {
      set x [expr {[$core xMax] - $width}]
      set y [expr {$pin_y - $row_height / 2}]
    }
    south {
      set x [expr {$pin_x - $width / 2}]
      set y [$core yMin]
    }
    north {
      set x [expr {$pin_x - $width / 2}]
      set y [expr {[$core yMax] - $row_height}]
    }
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  return [list $x $y]
}

proc port_move {bterm inst} {
  lassign [port_place $bterm $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set moved 0
set inserted 0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "OUTPUT"} {
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        port_move $bterm [$iterm getInst]
        incr moved
      }
    }
    continue
  }
  if {[llength $iterms] == 0} {
    continue
  }
  set first [[lindex $iterms 0] getInst]
  if {[llength $iterms] == 1 && [[$first getMaster] isBlock] == 0
      && [string match BUF* [[$first getMaster] getName]]} {
    port_move $bterm $first
    incr moved
    continue
  }
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
    -buffer_name [$bterm getName]_port -net_name [$bterm getName]_port]
  set inst [$block findInst [get_full_name $buffer]]
  port_move $bterm $inst
  incr inserted
}
puts "port buffers: $moved moved beside their pins, $inserted inserted"
