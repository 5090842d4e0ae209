source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)

# The database keeps no list of barred cells. Without it the hold repair took RVT delay
# cells that synthesis and the flow never use.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set flow_dir [file dirname [info script]]
source $flow_dir/eco_report.tcl

# both modes, each with the extra constraints
source $flow_dir/modes.tcl
set fragments [expr {[env_var_exists_and_non_empty ECO_SDC] ? $::env(ECO_SDC) : {}}]
foreach mode {func shift} {
  set_mode $mode
  foreach fragment $fragments {
    source $fragment
  }
}
set_mode func

set ::eco_setup_args {}
set ::eco_hold_args {}
set ::eco_route_args {}
if {[env_var_exists_and_non_empty PNR_ECO_TCL]} {
  source $::env(PNR_ECO_TCL)
}

set report [open $::env(ECO_REPORT) w]
eco_puts $report "input: $::env(ECO_INPUT)"
eco_puts $report "modes: func ($::env(LAYOUT_SDC)), shift ($::env(LAYOUT_SHIFT_SDC))"
eco_puts $report "extra constraints: [expr {[llength $fragments] ? $fragments : {none}}]"
eco_puts $report "threads: $::env(NUM_CORES)"
eco_puts $report "repair margins: setup $::env(ECO_SETUP_MARGIN) ps, hold $::env(ECO_HOLD_MARGIN) ps"

# timing before
eco_extract $::env(OBJECTS_DIR)/7_eco_before.spef
set failing_before [eco_failing]
eco_summary $report before $failing_before

if {[llength $failing_before] == 0} {
  eco_puts $report "\nnothing fails: the database is unchanged and no layout file is written"
  eco_puts $report "eco: unchanged"
  close $report
  exit
}

# netlist before the repairs, fillers aside
set cells_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
}

# repairs, with routing held open
remove_fillers
source $flow_dir/padding.tcl
source $flow_dir/route_layers.tcl
source $flow_dir/macro_pin_columns.tcl
source $flow_dir/clock_trunks.tcl
global_route -start_incremental

set kinds [lsort -unique [lmap line $failing_before {lindex $line 0}]]
if {"slew" in $kinds || "cap" in $kinds} {
  repair_design -verbose
}
if {"setup" in $kinds} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose {*}$::eco_setup_args
}
if {"hold" in $kinds} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose {*}$::eco_hold_args
}

# Cells that a repair only moved are put back, and every cell that kept its master is
# locked, so that legalization places the new and resized cells alone.
set added {}
set resized {}
set moved_back 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $cells_before $name] master x y
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
    continue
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
eco_puts $report "\nrepairs: [llength $added] cells added, [llength $resized] resized,\
  $removed removed, $moved_back moved back"
eco_puts $report "nets rerouted: [dict size $touched], $wires wires destroyed"
set changes {}
foreach name $added {
  dict incr changes "added [[[$block findInst $name] getMaster] getName]"
}
foreach name $resized {
  dict incr changes "resized [lindex [dict get $cells_before $name] 0] to\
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

# timing after
eco_extract $::env(OBJECTS_DIR)/7_eco_after.spef
set failing_after [eco_failing]
eco_summary $report after $failing_after

if {[llength $failing_after] > 0 || $violations > 0} {
  eco_puts $report "eco: failed, [llength $failing_after] checks fail and $violations routing\
    violations are left; no layout file is written"
  close $report
  error "eco: failed, see $::env(ECO_REPORT)"
}

write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# the DEF for the GDS merge, as the flow writes it, has no routing obstructions
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def

eco_puts $report "eco: changed"
close $report
