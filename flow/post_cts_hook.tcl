# Each macro clock pin joins the leaf net nearest to it among those that clock the registers
# around the macro, so that it is timed as one more sink of that leaf. Only a leaf that
# reaches the clock port through buffers, with no gate and an even count of inverters, will do.
set block [ord::get_db_block]

proc clock_leaf_is_plain {net} {
  set inversions 0
  while {[$net getBTermCount] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return 0
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net $input
  }
  return [expr {$inversions % 2 == 0}]
}

proc driver_distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found driver_x driver_y
      return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    }
  }
  return inf
}

set plain_leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set net [$clock getNet]
  if {![dict exists $plain_leaves [$net getName]]} {
    dict set plain_leaves [$net getName] [clock_leaf_is_plain $net]
  }
}

foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name old_net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set related {}
  set data_in [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
  set data_out [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"]
  foreach pin [concat [get_fanin -to $data_in -startpoints_only -flat] \
                 [get_fanout -from $data_out -endpoints_only -flat]] {
    set register [$block findInst [get_full_name [$pin instance]]]
    if {$register eq "NULL" || [$register findITerm CLK] eq "NULL"} {
      continue
    }
    set net [[$register findITerm CLK] getNet]
    if {$net ne "NULL" && [dict get $plain_leaves [$net getName]]} {
      dict set related [$net getName] $net
    }
  }
  set candidates [dict values $related]
  if {[llength $candidates] == 0} {
    foreach {name plain} $plain_leaves {
      if {$plain} {
        lappend candidates [$block findNet $name]
      }
    }
  }

  set best NULL
  set best_distance inf
  foreach net $candidates {
    set distance [driver_distance $net $pin_x $pin_y]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 903 "no plain clock leaf for $inst_name/$pin_name"
  }
  $iterm connect $best
  puts [format "macro clock %s/%s on %s, %d related leaves, driver %.1f um away" \
    $inst_name $pin_name [$best getName] [dict size $related] [ord::dbu_to_microns $best_distance]]
}

# Timing is repaired here rather than in the flow's own step, with the constraints read
# again once the tree is built, so that port delays follow the tree.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

repair_timing_helper
detailed_placement
check_placement -verbose
