set flow_dir [file dirname [info script]]
source $flow_dir/eco_report.tcl
set work $::env(ECO_TIMING_WORK)
set scenes {func_slow func_fast shift_slow shift_fast}
set margins [dict create setup $::env(ECO_SETUP_MARGIN) hold $::env(ECO_HOLD_MARGIN)]
# Release 1.3 keeps an added setup margin on the port paths, where threshold-voltage swaps in
# place give it (flow/port_groups.tcl); empty where a level keeps none.
set port_margin [expr {[info exists ::env(ECO_PORT_MARGIN)] ? $::env(ECO_PORT_MARGIN) : ""}]
if {$port_margin ne ""} {
  source $flow_dir/port_groups.tcl
}
set listed_ends 20

# figures of one timing stage, as the scene sessions wrote them
proc eco_read_scenes {folder} {
  set figures {}
  foreach scene $::scenes {
    set path $folder/$scene.txt
    if {![file exists $path]} {
      error "eco: no figures of $scene in $folder"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set entry [dict create ends {} limits {} ports {}]
    foreach line [split [string trim $text] \n] {
      set key [lindex $line 0]
      if {$key in {setup hold slew cap} && [dict exists $entry $key]} {
        error "eco: unparsed line in $path, $key given twice: $line"
      }
      if {$key in {setup hold} && [llength $line] == 4
          && [string is double -strict [lindex $line 1]] && [string is double -strict [lindex $line 2]]
          && [string is integer -strict [lindex $line 3]]} {
        lassign $line check worst tns under
        dict set entry $check [dict create worst $worst tns $tns under $under]
      } elseif {$key in {slew cap} && [llength $line] == 2 && [string is integer -strict [lindex $line 1]]} {
        dict set entry $key [lindex $line 1]
      } elseif {$key eq "end" && [llength $line] == 5 && [lindex $line 1] in {setup hold}
                && [string is double -strict [lindex $line 2]]} {
        dict lappend entry ends [lrange $line 1 end]
      } elseif {$key eq "limit" && [llength $line] == 4 && [lindex $line 1] in {slew cap}
                && [string is double -strict [lindex $line 2]]} {
        dict lappend entry limits [lrange $line 1 end]
      } elseif {$key eq "port" && [llength $line] == 3 && ([string is double -strict [lindex $line 2]]
                || [lindex $line 2] eq "n/a") && ![dict exists $entry ports [lindex $line 1]]} {
        dict set entry ports [lindex $line 1] [lindex $line 2]
      } else {
        error "eco: unparsed line in $path: $line"
      }
    }
    foreach key {setup hold slew cap} {
      if {![dict exists $entry $key]} {
        error "eco: no $key figure in $path"
      }
    }
    if {$::port_margin ne "" && [string match func_* $scene]} {
      foreach {name pattern side} $::port_groups {
        if {![dict exists $entry ports $name]} {
          error "eco: no figure of port group $name in $path"
        }
      }
    }
    dict set figures $scene $entry
  }
  return $figures
}

proc eco_table {report stage figures {earlier {}}} {
  eco_puts $report "\ntiming $stage"
  if {$earlier eq ""} {
    eco_puts $report [format "  %-11s %-6s %10s %10s %7s" scene check worst_ps tns_ps under]
  } else {
    eco_puts $report [format "  %-11s %-6s %10s %10s %8s %10s %7s" scene check before_ps after_ps change tns_ps under]
  }
  foreach scene $::scenes {
    foreach check {setup hold} {
      set figure [dict get $figures $scene $check]
      if {$earlier eq ""} {
        eco_puts $report [format "  %-11s %-6s %10.3f %10.3f %7d" $scene $check \
                            [dict get $figure worst] [dict get $figure tns] [dict get $figure under]]
      } else {
        set before [dict get $earlier $scene $check worst]
        set after [dict get $figure worst]
        eco_puts $report [format "  %-11s %-6s %10.3f %10.3f %+8.3f %10.3f %7d" $scene $check $before \
                            $after [expr {$after - $before}] [dict get $figure tns] [dict get $figure under]]
      }
    }
    foreach kind {slew cap} {
      set count [dict get $figures $scene $kind]
      if {$earlier eq ""} {
        eco_puts $report [format "  %-11s %-6s %10s %10s %7d" $scene $kind "" "" $count]
      } else {
        eco_puts $report [format "  %-11s %-6s %10s %10s %8s %10s %7d" $scene $kind "" "" "" "" $count]
      }
    }
  }
}

# the worst setup slack of each port group at the slow corner against the port margin
proc eco_port_table {report stage figures {earlier {}}} {
  if {$::port_margin eq ""} {
    return
  }
  eco_puts $report "\nport groups $stage, func_slow setup against $::port_margin ps"
  foreach {name pattern side} $::port_groups {
    set slack [dict get $figures func_slow ports $name]
    set state [expr {$slack ne "n/a" && $slack >= $::port_margin ? "met" : "short"}]
    if {$earlier eq ""} {
      eco_puts $report [format "  %-10s %10s  %s" $name $slack $state]
    } else {
      eco_puts $report [format "  %-10s %10s %10s  %s" $name [dict get $earlier func_slow ports $name] $slack $state]
    }
  }
}

# port groups whose worst setup slack at the slow corner is under the port margin
proc eco_ports_under {figures} {
  set under {}
  if {$::port_margin eq ""} {
    return $under
  }
  foreach {name pattern side} $::port_groups {
    set slack [dict get $figures func_slow ports $name]
    if {$slack ne "n/a" && $slack < $::port_margin} {
      lappend under $name $slack
    }
  }
  return $under
}

# Whether two masters differ only in layers that the router doesn't see, such as the threshold
# voltage's implant: the same size, and the same pin and obstruction shapes on the routing and
# cut layers. A cell swapped so keeps its wires.
proc eco_routing_boxes {boxes} {
  set result {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend result [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $result]
}

proc eco_master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    lappend shapes [$mterm getName] [eco_routing_boxes $boxes]
  }
  lappend shapes obstructions [eco_routing_boxes [$master getObstructions]]
  return $shapes
}

# the worst ends under each margin and the worst limit violations of each scene
proc eco_list_ends {report stage figures} {
  set groups {}
  foreach scene $::scenes {
    set ends [dict get $figures $scene ends]
    set limits [lsort -real -index 1 [dict get $figures $scene limits]]
    foreach check {setup hold} {
      set rows [lmap end [lsearch -all -inline -exact -index 0 $ends $check] {
        lassign [lrange $end 1 end] slack from to
        format "  %-5s %-11s %9.3f  %s -> %s" $check $scene $slack $from $to
      }]
      lappend groups $scene $check $rows
    }
    foreach kind {slew cap} {
      set rows [lmap limit [lsearch -all -inline -exact -index 0 $limits $kind] {
        lassign [lrange $limit 1 end] slack pin
        format "  %-5s %-11s %9.3f  %s" $kind $scene $slack $pin
      }]
      lappend groups $scene $kind $rows
    }
  }
  set count 0
  foreach {scene check rows} $groups {
    incr count [llength $rows]
  }
  if {$count == 0} {
    eco_puts $report "\nunder the margins $stage: none"
    return
  }
  eco_puts $report "\nunder the margins $stage, the worst $::listed_ends of each scene and check\
    (check, scene, slack in ps or fF, from and to or pin):"
  foreach {scene check rows} $groups {
    foreach row [lrange $rows 0 [expr {$::listed_ends - 1}]] {
      eco_puts $report $row
    }
    if {[llength $rows] > $::listed_ends} {
      eco_puts $report "  ... [expr {[llength $rows] - $::listed_ends}] more $check in $scene"
    }
  }
}

# checks that fail outright: negative slack or a limit exceeded
proc eco_failing_count {figures} {
  set count 0
  foreach scene $::scenes {
    foreach end [dict get $figures $scene ends] {
      if {[lindex $end 1] < 0} {
        incr count
      }
    }
    incr count [llength [dict get $figures $scene limits]]
  }
  return $count
}

# after the repair: the candidate is kept only if final timing finds nothing failing
if {$::env(ECO_STEP) eq "verdict"} {
  set before [eco_read_scenes $work/before]
  set after [eco_read_scenes $work/after]
  set report [open $::env(ECO_REPORT) a]
  eco_table $report "after (final timing of the repaired database)" $after $before
  eco_port_table $report after $after $before
  eco_list_ends $report after $after
  set failing [eco_failing_count $after]
  if {$failing > 0} {
    eco_puts $report "eco: failed, $failing checks fail after the repair; no layout file is written"
    close $report
    error "eco: failed, see $::env(ECO_REPORT)"
  }
  foreach extension {odb v def} {
    file rename -force $::env(RESULTS_DIR)/7_eco.$extension $::env(RESULTS_DIR)/6_final.$extension
  }
  eco_puts $report "eco: changed"
  close $report
  exit
}

set before [eco_read_scenes $work/before]
set fragments [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : {}}]
set report [open $::env(ECO_REPORT) w]
eco_puts $report "input: $::env(ECO_INPUT)"
eco_puts $report "modes: func ($::env(LAYOUT_SDC)), shift ($::env(LAYOUT_SHIFT_SDC))"
eco_puts $report "extra constraints: [expr {[llength $fragments] ? $fragments : {none}}]"
eco_puts $report "threads: $::env(NUM_CORES) in the repair, one a scene in final timing"
eco_puts $report "repair margins: setup [dict get $margins setup] ps, hold [dict get $margins hold] ps"
eco_puts $report "port margin: [expr {$port_margin eq "" ? "none" : "$port_margin ps on the port groups' setup paths"}]"
eco_table $report "before (final timing, one mode at one corner a session)" $before
eco_port_table $report before $before
eco_list_ends $report before $before

set kinds {}
foreach scene $scenes {
  foreach check {setup hold} {
    if {[dict get $before $scene $check under] > 0} {
      lappend kinds $check
    }
  }
  foreach kind {slew cap} {
    if {[dict get $before $scene $kind] > 0} {
      lappend kinds $kind
    }
  }
}
if {[llength [eco_ports_under $before]] > 0} {
  lappend kinds port
}
set kinds [lsort -unique $kinds]
if {[llength $kinds] == 0} {
  eco_puts $report "\nnothing misses its margin: the database is unchanged and no layout file is written"
  eco_puts $report "eco: unchanged"
  close $report
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)

# The database keeps no list of barred cells. Without it the hold repair took RVT delay
# cells that synthesis and the flow never use.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Final timing's own parasitics are read before the constraints, whose port budgets count
# from a register chosen on the extracted wires, and again after them. The router's
# extraction gives about 10% more capacitance than OpenROAD's on the same wires.
set spef $work/before/final.spef
read_spef $spef
source $flow_dir/modes.tcl
foreach mode {func shift} {
  set_mode $mode
  foreach fragment $fragments {
    source $fragment
  }
}
set_mode func
read_spef $spef

# This session holds both corners of both modes, so that hold repair can keep setup. A
# generated clock's latency mixes corners here, and the port budgets' reference register is
# chosen over both. Where the session reads a check that misses its margin kinder than final
# timing, its repair aims further by that much.
set_cmd_units -time ps
set session_scenes {slow func_slow fast func_fast shift_slow shift_slow shift_fast shift_fast}
set offsets [dict create setup 0.0 hold 0.0]
eco_puts $report "\nrepair session against final timing (worst slack in ps)"
eco_puts $report [format "  %-11s %-6s %10s %10s %8s" scene check final session change]
foreach {session_scene scene} $session_scenes {
  foreach {check delay} {setup max hold min} {
    set worst [lindex [find_timing_paths -path_delay $delay -scenes $session_scene -sort_by_slack \
                         -group_path_count 1 -endpoint_path_count 1] 0]
    set session [get_property $worst slack]
    set final [dict get $before $scene $check worst]
    set change [expr {$session - $final}]
    eco_puts $report [format "  %-11s %-6s %10.3f %10.3f %+8.3f" $scene $check $final $session $change]
    if {$final < [dict get $margins $check] && $change > [dict get $offsets $check]} {
      dict set offsets $check $change
    }
  }
}
set setup_margin [expr {[dict get $margins setup] + [dict get $offsets setup]}]
set hold_margin [expr {[dict get $margins hold] + [dict get $offsets hold]}]
eco_puts $report [format "repair aims at: setup %.3f ps, hold %.3f ps" $setup_margin $hold_margin]

set ::eco_setup_args {}
set ::eco_hold_args {}
set ::eco_route_args {}
if {[env_var_exists_and_non_empty PNR_ECO_TCL]} {
  source $::env(PNR_ECO_TCL)
}

# netlist before the repairs, fillers aside
set cells_before {}
set spares_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  dict set cells_before $name [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[string match spare_g* $name]} {
    dict set spares_before $name [dict get $cells_before $name]
  }
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
}

# repairs, with routing held open, and the route stage's settings of release 1.3
remove_fillers
source $flow_dir/padding.tcl
source $flow_dir/route_layers.tcl
source $flow_dir/macro_pin_columns.tcl
source $flow_dir/clock_trunks.tcl
source $flow_dir/macro_route_capacity.tcl
source $flow_dir/trunk_padding.tcl

# A layout placed without this padding fails the check after legalization whatever the
# repair did, so its placement is checked first.
if {[catch {check_placement -verbose} message]} {
  eco_puts $report "eco: failed, the input's placement fails its checks with the padding of the route\
    stage ($message); no layout file is written"
  close $report
  error "eco: failed, see $::env(ECO_REPORT)"
}
global_route -start_incremental

if {"slew" in $kinds || "cap" in $kinds} {
  repair_design -verbose
}

# The port paths under their margin: threshold-voltage swaps alone, with the functional
# constraints' maximum port delays raised by the margin, as after the clock tree. Where the
# session reads a group's slack kinder than final timing, the repair aims further by that much,
# and by ECO_PORT_AIM more for the paths that the swaps make worst.
if {"port" in $kinds} {
  set port_offset 0.0
  set final_ports [eco_ports_under $before]
  foreach {name slack path} [port_group_slacks $::port_groups slow] {
    if {[dict exists $final_ports $name] && $slack ne "n/a"} {
      set change [expr {$slack - [dict get $final_ports $name]}]
      if {$change > $port_offset} {
        set port_offset $change
      }
    }
  }
  if {[info exists ::env(ECO_PORT_AIM)] && $::env(ECO_PORT_AIM) ne ""} {
    set port_offset [expr {$port_offset + $::env(ECO_PORT_AIM)}]
  }
  eco_puts $report [format "port repair: groups under the margin %s, threshold-voltage swaps aiming %.3f ps\
    beyond the margin" [dict keys $final_ports] $port_offset]
  set widened_sdc $::env(RESULTS_DIR)/7_eco_port_func.sdc
  write_widened_sdc $::env(LAYOUT_SDC) $widened_sdc $port_margin
  set_mode func
  source $widened_sdc
  foreach fragment $fragments {
    source $fragment
  }
  set_propagated_clock [all_clocks]
  read_spef $spef
  repair_timing -setup -sequence vt_swap -setup_margin $port_offset -verbose {*}$::eco_setup_args

  # the constraints as they stand
  set_mode func
  source $::env(LAYOUT_SDC)
  foreach fragment $fragments {
    source $fragment
  }
  set_propagated_clock [all_clocks]
  read_spef $spef
  lappend kinds hold
}
if {"setup" in $kinds} {
  repair_timing -setup -setup_margin $setup_margin -verbose {*}$::eco_setup_args
}
if {"hold" in $kinds} {
  repair_timing -hold -hold_margin $hold_margin -verbose {*}$::eco_hold_args
}

# Cells that a repair only moved are put back, and every cell that kept its master is
# locked, so that legalization places the new and resized cells alone.
set added {}
set resized {}
set swapped {}
set moved_back 0
set locked {}
set master_shapes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $cells_before $name] master x y
  set new_master [[$inst getMaster] getName]
  if {$new_master ne $master} {
    foreach cell [list $master $new_master] {
      if {![dict exists $master_shapes $cell]} {
        dict set master_shapes $cell [eco_master_shapes [[ord::get_db] findMaster $cell]]
      }
    }
    if {[dict get $master_shapes $master] ne [dict get $master_shapes $new_master]} {
      lappend resized $name
      continue
    }
    lappend swapped $name
  }
  if {[$inst getLocation] ne [list $x $y]} {
    $inst setLocation $x $y
    incr moved_back
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed 0
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
eco_puts $report "\nrepairs: [llength $added] cells added, [llength $resized] resized,\
  [llength $swapped] swapped in place (the same size, pins and obstructions), $removed removed,\
  $moved_back moved back"
if {[llength $added] + [llength $resized] + [llength $swapped] + $removed == 0} {
  eco_puts $report "the repair changed no cell: the database is unchanged and no layout file is written"
  eco_puts $report "eco: unchanged"
  close $report
  exit
}

# Spare cells are kept for metal-only changes, so a repair that resized or removed one is
# not taken.
set spares_changed 0
dict for {name cell} $spares_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $cell 0]} {
    incr spares_changed
  }
}
eco_puts $report "spare cells: [dict size $spares_before], $spares_changed resized or removed"
if {$spares_changed > 0} {
  eco_puts $report "eco: failed, the repair changed $spares_changed spare cells; no layout file is written"
  close $report
  error "eco: failed, see $::env(ECO_REPORT)"
}

detailed_placement
set shifted 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
  if {[$inst getLocation] ne [lrange [dict get $cells_before [$inst getName]] 1 2]} {
    incr shifted
  }
}
check_placement -verbose
if {$shifted > 0} {
  error "eco: legalization moved $shifted locked cells"
}

# old wires of every net whose pins changed
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name [concat $added $resized] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set wires 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
eco_puts $report "nets rerouted: [dict size $touched], $wires wires destroyed"
set changes {}
foreach name $added {
  dict incr changes "added [[[$block findInst $name] getMaster] getName]"
}
foreach name $resized {
  dict incr changes "resized [lindex [dict get $cells_before $name] 0] to\
    [[[$block findInst $name] getMaster] getName]"
}
foreach name $swapped {
  dict incr changes "swapped in place [lindex [dict get $cells_before $name] 0] to\
    [[[$block findInst $name] getMaster] getName]"
}
foreach change [lsort [dict keys $changes]] {
  eco_puts $report [format "  %6d %s" [dict get $changes $change] $change]
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/7_eco_congestion.rpt

# detailed route of what changed
source $flow_dir/detail_route_hook.tcl
set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/7_eco_drc.rpt
lappend route_args -output_drc $drc_report -verbose 1 {*}$::eco_route_args
eco_route $route_args $drc_report
set violations [eco_route_violations $drc_report]
for {set call 2} {$violations > 0 && $call <= 4} {incr call} {
  puts "detailed route: $violations violations left, call $call"
  eco_route $route_args $drc_report
  set violations [eco_route_violations $drc_report]
}
eco_puts $report "router: $violations violations ($drc_report)"
if {![design_is_routed]} {
  eco_puts $report "router: unrouted nets are left"
  set violations [expr {$violations + 1}]
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# whole layout against the rules, fill included
set check_report $::env(REPORTS_DIR)/7_eco_check_drc.rpt
drt::check_drc -output_file $check_report
set check_violations [eco_route_violations $check_report]
eco_puts $report "layout check: $check_violations violations ($check_report)"
set violations [expr {$violations + $check_violations}]
if {$violations > 0} {
  eco_puts $report "eco: failed, $violations routing violations are left; no layout file is written"
  close $report
  error "eco: failed, see $::env(ECO_REPORT)"
}

# The repaired database is kept aside until final timing has judged it.
write_db $::env(RESULTS_DIR)/7_eco.odb
write_verilog $::env(RESULTS_DIR)/7_eco.v -remove_cells [find_physical_only_masters]

# the DEF for the GDS merge, as the flow writes it, has no routing obstructions
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/7_eco.def
close $report
