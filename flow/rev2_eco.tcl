source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set flow_dir [file dirname [info script]]
source $flow_dir/eco_report.tcl

set cells {}
set moves {}
set stream [open $::env(ECO_PATCH) r]
while {[gets $stream line] >= 0} {
  switch [lindex $line 0] {
    cell {
      lappend cells [lrange $line 1 end]
    }
    move {
      lappend moves [lrange $line 1 end]
    }
    default {
      error "rev2 eco: unparsed line in $::env(ECO_PATCH): $line"
    }
  }
}
close $stream
set report [open $::env(ECO_REPORT) w]
eco_puts $report "start: $::env(ECO_START)"
eco_puts $report "patch: $::env(ECO_PATCH)"
eco_puts $report "threads: $::env(NUM_CORES)"

# start state: cells with their places, fill apart, each net's pins and its wire
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
proc wire_digest {net} {
  global shape shapes
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set digest {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    lappend digest [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    if {[$shape isVia]} {
      lappend digest via
    } else {
      lappend digest [[$shape getTechLayer] getName]
    }
  }
  return $digest
}
set cells_before {}
set spacers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend spacers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    continue
  }
  dict set cells_before [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set nets_before {}
set wires_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  dict set wires_before [$net getName] [wire_digest $net]
}

# new cells and nets; the new register is the scan twin of the synthesized flop
proc net_named {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}
set added {}
set registers {}
foreach cell $cells {
  set pins [lassign $cell name master_name register]
  if {$register} {
    regsub {^DFFHQNx([123])_} $master_name {SDFHx\1_} master_name
    lappend registers $name
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "rev2 eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  foreach {pin net} $pins {
    if {$net eq ""} {
      continue
    }
    if {$net in {1'b0 1'b1}} {
      error "rev2 eco: $name/$pin is tied to $net"
    }
    [$inst findITerm $pin] connect [net_named $block $net]
  }
}
set added_names [lmap inst $added {$inst getName}]

# the changed function's sinks move to the new nets
foreach move $moves {
  lassign $move kind where to
  set target [net_named $block $to]
  switch $kind {
    splice {
      set net [$block findNet $where]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $added_names} {
          $iterm disconnect
          $iterm connect $target
        }
      }
      if {[$net getBTermCount] > 0} {
        error "rev2 eco: spliced net [$net getName] drives a port"
      }

      # The new driver takes over the old one's loads, so it takes at least its drive.
      # Synthesis sized it for the loads of the new netlist, which are placed elsewhere.
      set old_driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
      set new_driver [lindex [lmap iterm [$target getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
      if {[regexp {x(\d+)} [[$old_driver getMaster] getName] -> old_drive]
          && [regexp {^(.*)x(\d+)(_.*)$} [[$new_driver getMaster] getName] -> base new_drive suffix]
          && $new_drive < $old_drive} {
        set stronger [$db findMaster ${base}x${old_drive}$suffix]
        if {$stronger ne "NULL"} {
          eco_puts $report "drive: [$new_driver getName] from [[$new_driver getMaster] getName] to\
            [$stronger getName], as [$old_driver getName] ([[$old_driver getMaster] getName])"
          $new_driver swapMaster $stronger
        }
      }
    }
    endpoint {
      set iterm [$block findITerm $where]
      if {$iterm eq "NULL"} {
        error "rev2 eco: no pin $where"
      }
      $iterm disconnect
      $iterm connect $target
    }
    default {
      error "rev2 eco: move $kind is not handled"
    }
  }
}
eco_puts $report "\nnetlist: [llength $added] cells added ([llength $registers] registers),\
  [llength $moves] connections moved"

# first places: the mean of the old cells on each new cell's nets, then of placed new cells
proc neighbours {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
        lappend places [$other_inst getLocation]
      }
    }
  }
  return $places
}
set unplaced $added
for {set round 0} {[llength $unplaced] > 0 && $round < 10} {incr round} {
  set left {}
  foreach inst $unplaced {
    set places [neighbours $inst]
    if {[llength $places] == 0} {
      lappend left $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  error "rev2 eco: no place found for [lmap inst $unplaced {$inst getName}]"
}

# Every start cell is locked, so that legalization moves the new cells alone. Fill is taken
# out and put back afterwards where no new cell stands.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $flow_dir/padding.tcl

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
dict for {name entry} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "rev2 eco: start cell $name is gone"
  }
  if {[$inst getLocation] ne [lrange $entry 1 2] || [[$inst getMaster] getName] ne [lindex $entry 0]} {
    incr moved
  }
}
if {$moved > 0} {
  error "rev2 eco: $moved start cells moved or changed master"
}
foreach inst $added {
  set box [$inst getBBox]
  set neighbours_of_inst [neighbours $inst]
  set distance 0
  foreach place $neighbours_of_inst {
    set distance [expr {max($distance, abs([lindex $place 0] - [$box xMin]) + abs([lindex $place 1] - [$box yMin]))}]
  }
  eco_puts $report [format "  %-34s %-22s at %8.3f %8.3f, farthest neighbour %6.1f um" [$inst getName] \
    [[$inst getMaster] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {$distance / 1000.0}]]
}

# scan: the new flop joins the nearest of the shortest chains, after a flop whose QN feeds the
# next flop directly, and takes that flop's scan enable
set chains {}
set order {}
set stream [open $::env(ECO_SCAN_DIR)/scan_chain_order.txt r]
gets $stream
while {[gets $stream line] >= 0} {
  lassign $line chain position name
  dict lappend order $chain $name
}
close $stream
set shortest [tcl::mathfunc::min {*}[lmap chain [dict keys $order] {llength [dict get $order $chain]}]]
foreach name $registers {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set best {}
  dict for {chain flops} $order {
    if {[llength $flops] != $shortest} {
      continue
    }
    for {set position 0} {$position < [llength $flops] - 1} {incr position} {
      set flop [$block findInst [lindex $flops $position]]
      set next [$block findInst [lindex $flops $position+1]]
      set qn [[$flop findITerm QN] getNet]
      if {[[$next findITerm SI] getNet] ne $qn} {
        continue
      }
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain $position $flop $next]
      }
    }
  }
  if {$best eq ""} {
    error "rev2 eco: no chain of $shortest flops takes $name"
  }
  lassign $best distance chain position flop next
  [$inst findITerm SI] connect [[$flop findITerm QN] getNet]
  [$inst findITerm SE] connect [[$flop findITerm SE] getNet]
  set qn [[$inst findITerm QN] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $qn
  dict set order $chain [linsert [dict get $order $chain] [expr {$position + 1}] $name]
  eco_puts $report "scan: $name joins chain $chain after [$flop getName] ([expr {$distance / 1000.0}] um),\
    the chain now holds [llength [dict get $order $chain]] flops"

  # clock from the leaf of the nearest register of the register decode
  set best {}
  foreach other [$block getInsts] {
    if {![string match u_csr.* [$other getName]] || [$other findITerm CLK] eq "NULL" || $other eq $inst} {
      continue
    }
    set clock [[$other findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match clknet_leaf_* [$clock getName]]} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $clock $other]
    }
  }
  [$inst findITerm CLK] connect [lindex $best 1]
  eco_puts $report "clock: $name on [[lindex $best 1] getName], the leaf of [[lindex $best 2] getName]\
    ([expr {[lindex $best 0] / 1000.0}] um)"
}

# scan listing with the new flop; each flop's QN feeds the next SI, so polarities alternate
file mkdir $::env(LAYOUT_REPORTS)
set summary [open $::env(LAYOUT_REPORTS)/scan_chains.txt w]
set listing [open $::env(LAYOUT_REPORTS)/scan_chain_order.txt w]
puts $summary "chain input output length output_polarity"
puts $listing "chain position instance inverted"
foreach chain [lsort -integer [dict keys $order]] {
  set flops [dict get $order $chain]
  set position 0
  foreach name $flops {
    puts $listing "$chain $position $name [expr {$position % 2}]"
    incr position
  }
  puts $summary "$chain scan_in\[$chain\] scan_out\[$chain\] [llength $flops] [expr {[llength $flops] % 2 ? "inverted" : "true"}]"
}
close $summary
close $listing
global_connect

# nets whose pins changed lose their wires
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
eco_puts $report "nets whose pins changed: [dict size $touched]"

# Every other routed net is held as special wiring while the changed nets are routed, since
# the router otherwise moves neighbouring wires and clock trunks. Each held wire is put back
# unchanged afterwards.
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shape_boxes {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    lappend shape_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$shape isVia]} {
      lassign [$shape getViaXY] vx vy
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      odb::dbSBox_create $special $via $vx $vy NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  dict set held [$net getName] [list $net $wire $shape_boxes]
}
eco_puts $report "held as special wiring: [dict size $held] nets"

# a held net goes back to the router, which may then move it
proc release {name} {
  global held
  lassign [dict get $held $name] net wire
  $net destroySWires
  $net clearSpecial
  $wire attach $net
  dict unset held $name
}

# violations of a router report as boxes in database units
proc violation_boxes {drc_report} {
  set boxes {}
  set stream [open $drc_report r]
  while {[gets $stream line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * 1000)}}]
    }
  }
  close $stream
  return $boxes
}

source $flow_dir/route_layers.tcl
source $flow_dir/macro_pin_columns.tcl
global_route -congestion_report_file $::env(REPORTS_DIR)/8_rev2_congestion.rpt -verbose

set ::eco_route_args {}
if {[env_var_exists_and_non_empty PNR_ECO_TCL]} {
  source $::env(PNR_ECO_TCL)
}
source $flow_dir/detail_route_hook.tcl
set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/8_rev2_drc.rpt
lappend route_args -output_drc $drc_report -verbose 1 {*}$::eco_route_args
eco_route $route_args $drc_report
set violations [eco_route_violations $drc_report]
eco_puts $report "router: $violations violations after the first call"

# Where a new pin can't be reached between held wires, the held nets with wiring within a
# micron of the fault are given back to the router, and it is called again. Clock nets stay
# held.
set released {}
set margin 1000
for {set call 2} {$violations > 0 && $call <= 4} {incr call} {
  set windows [lmap box [violation_boxes $drc_report] {
    list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
         [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]
  }]
  foreach name [dict keys $held] {
    if {[[lindex [dict get $held $name] 0] getSigType] eq "CLOCK" || [string match clknet_* $name]} {
      continue
    }
    set near 0
    foreach box [lindex [dict get $held $name] 2] {
      foreach window $windows {
        if {[lindex $box 0] <= [lindex $window 2] && [lindex $box 2] >= [lindex $window 0] &&
            [lindex $box 1] <= [lindex $window 3] && [lindex $box 3] >= [lindex $window 1]} {
          set near 1
          break
        }
      }
      if {$near} {
        break
      }
    }
    if {$near} {
      release $name
      dict set released $name $call
    }
  }
  eco_puts $report "router: $violations violations left, [dict size $released] held nets given back, call $call"
  eco_route $route_args $drc_report
  set violations [eco_route_violations $drc_report]
}
eco_puts $report "router: $violations violations ($drc_report)"

# held wires back
foreach name [dict keys $held] {
  release $name
}
if {![design_is_routed]} {
  eco_puts $report "router: unrouted nets are left"
  incr violations
}

# fill back where no new cell stands, and new fill in what is left
set taken {}
foreach inst $added {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped 0
foreach spacer $spacers {
  lassign $spacer name master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set overlaps 0
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
        set overlaps 1
      }
    }
  }
  if {$overlaps} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
set spacer_count [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? 1 : [continue]}}]]
filler_placement $::env(FILL_CELLS)
set fill_added [expr {[llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? 1 : [continue]}}]] - $spacer_count}]
check_placement
global_connect
eco_puts $report "fill: $restored cells put back, $dropped under new cells, $fill_added added in the gaps"

# wires of every net against the start
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_digest $net]} {
    lappend rerouted $name
  }
}
set further [lmap name $rerouted {expr {[dict exists $touched $name] ? [continue] : $name}}]
eco_puts $report "nets rerouted: [llength $rerouted], of which [llength $further] had no pin changed"
set unexplained 0
foreach name $further {
  if {[dict exists $released $name]} {
    eco_puts $report "  further net rerouted: $name, wired within a micron of a fault of a new pin, given back at call [dict get $released $name]"
  } else {
    eco_puts $report "  further net rerouted: $name, with no reason"
    incr unexplained
  }
}

# what changed, with the box of each cell and wire in um, for the DRC windows and the picture
set changes [open $::env(LAYOUT_REPORTS)/rev2_changes.txt w]
puts $changes "kind name x_min y_min x_max y_max"
foreach inst $added {
  set box [$inst getBBox]
  puts $changes [format "cell %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / 1000.0}] \
    [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}
foreach name $rerouted {
  set boxes {}
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $boxes {
    puts $changes [format "shape %s %.3f %.3f %.3f %.3f" $name {*}[lmap value $box {expr {$value / 1000.0}}]]
  }
  puts $changes [format "net %s %.3f %.3f %.3f %.3f" $name \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] / 1000.0}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] / 1000.0}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] / 1000.0}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] / 1000.0}]]
}
close $changes

set check_report $::env(REPORTS_DIR)/8_rev2_check_drc.rpt
drt::check_drc -output_file $check_report
set check_violations [eco_route_violations $check_report]
eco_puts $report "layout check: $check_violations violations ($check_report)"
set violations [expr {$violations + $check_violations}]

write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
if {$violations > 0 || $unexplained > 0} {
  eco_puts $report "rev2 eco: failed, $violations routing violations and $unexplained further nets rerouted with no reason"
  close $report
  error "rev2 eco: failed, see $::env(ECO_REPORT)"
}
eco_puts $report "rev2 eco: done"
close $report
