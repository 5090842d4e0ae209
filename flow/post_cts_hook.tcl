# Each macro's clock pins get a buffer of their own, a sibling of the nearest leaf buffer of
# the register tree, sized so that the macro is clocked with the registers of that leaf.
# The sibling must reach the clock port through buffers alone, with no gate and an even count
# of inverters, or the macro would be gated or clocked on the other edge.
set block [ord::get_db_block]

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_leaf_is_plain {net} {
  set inversions 0
  while {[$net getBTermCount] == 0} {
    set driver [clock_net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return 0
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set input [clock_input [$driver getInst]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return [expr {$inversions % 2 == 0}]
}

proc average_clock_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# plain leaves of the register tree with their registers' clock pins
set leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"
      || ![get_property [sta::find_pin [$clock getName]] is_register_clock]} {
    continue
  }
  set net [$clock getNet]
  if {![dict exists $leaves [$net getName]]} {
    dict set leaves [$net getName] [expr {[clock_net_driver $net] ne "NULL" && [clock_leaf_is_plain $net]}]
  }
}
set leaves [dict filter $leaves value 1]

set sizes {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set index 0
foreach macro [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 0}]] {
  set inst [$block findInst $macro]
  set pins {}
  set pin_x 0
  set pin_y 0
  foreach entry $::macro_clock_pins {
    if {[lindex $entry 0] eq $macro} {
      set iterm [$inst findITerm [lindex $entry 1]]
      lassign [$iterm getAvgXY] found x y
      set pin_x [expr {$pin_x + $x}]
      set pin_y [expr {$pin_y + $y}]
      lappend pins $iterm
    }
  }
  set pin_x [expr {$pin_x / [llength $pins]}]
  set pin_y [expr {$pin_y / [llength $pins]}]

  # nearest plain leaf
  set sibling NULL
  set best inf
  foreach name [dict keys $leaves] {
    set driver [clock_net_driver [$block findNet $name]]
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set sibling $driver
    }
  }
  if {$sibling eq "NULL"} {
    utl::error FLW 903 "no leaf of the register tree reaches the clock port through buffers alone"
  }
  set registers {}
  foreach iterm [[$sibling getNet] getITerms] {
    set pin [sta::find_pin [$iterm getName]]
    if {[$iterm isInputSignal] && [get_property $pin is_register_clock]} {
      lappend registers $pin
    }
  }
  set parent [[clock_input [$sibling getInst]] getNet]
  set flavour [regsub {^.*(_ASAP7_75t_[A-Z]+)$} [[[$sibling getInst] getMaster] getName] {\1}]

  # buffer on the parent net, next to the macro's clock pins
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f$flavour] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [clock_input $buffer] connect $parent
  [clock_output $buffer] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED

  # size for the arrival of the sibling's registers
  set_propagated_clock [all_clocks]
  set target [average_clock_arrival $registers]
  set macro_pins [lmap iterm $pins {sta::find_pin [$iterm getName]}]
  set choice {}
  foreach size $sizes {
    set master [[ord::get_db] findMaster $size$flavour]
    if {$master eq "NULL"} {
      continue
    }
    $buffer swapMaster $master
    estimate_parasitics -placement
    set gap [expr {[average_clock_arrival $macro_pins] - $target}]
    if {$choice eq "" || abs($gap) < abs([lindex $choice 1])} {
      set choice [list $master $gap]
    }
  }
  $buffer swapMaster [lindex $choice 0]
  set_dont_touch [get_cells clkbuf_macro_$index]
  puts [format "macro clock: %s on %s (%s), beside %s, %.1f ps from its registers" $macro \
    [$buffer getName] [[lindex $choice 0] getName] [[$sibling getInst] getName] [lindex $choice 1]]
  incr index
}
global_connect

# The buffer that a clock gate drives is kept out of the reserved M6 stripes, in the free row
# nearest to the gate and straight above or below its output, so that their net can keep to
# M5 and M6. Where either cell sat in a stripe, the router found no M6 there and joined them
# by M4 jogs beyond pin access. Buffers over 5 um from their gate are left where they are.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}

proc in_reserved_band {bands low high} {
  foreach band $bands {
    if {$low < [lindex $band 1] && $high > [lindex $band 0]} {
      return 1
    }
  }
  return 0
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [ord::microns_to_dbu 5.0]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [clock_output $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  lassign [$output getAvgXY] found gate_x gate_y
  set gate_row [lindex [$inst getLocation] 1]
  foreach iterm [[$output getNet] getITerms] {
    set buffer [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$buffer getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$buffer getLocation] buffer_x buffer_row
    if {abs($x - $gate_x) + abs($y - $gate_y) >= $reach
        || (![in_reserved_band $bands $gate_row [expr {$gate_row + $row_height}]]
            && ![in_reserved_band $bands $buffer_row [expr {$buffer_row + $row_height}]])} {
      continue
    }
    for {set step 0} {$step < 40} {incr step} {
      set row [expr {$gate_row + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $row_height}]
      if {![in_reserved_band $bands $row [expr {$row + $row_height}]]} {
        break
      }
    }
    $buffer setLocation [expr {int($buffer_x + $gate_x - $x)}] $row
    incr moved
  }
}
puts "clock gates: $moved buffers moved clear of [llength $bands] reserved M6 stripes"

# Timing is repaired here rather than in the flow's own step, with the constraints read
# again once the tree is built, so that port delays follow the tree.
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement
report_clock_skew -digits 1

repair_timing_helper
detailed_placement
check_placement -verbose
