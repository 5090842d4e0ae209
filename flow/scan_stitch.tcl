set block [ord::get_db_block]
set chain_count 8
set first_stage_pattern {*reset_sync[./]first_stage*}
set generated_clock_gate_pattern {*cfg_clock*}
set port_buffer_master BUFx2_ASAP7_75t_L

# remove a net that lost its last load, with the ties, buffers and inverters that drove only it
proc remove_dead_driver {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return
  }
  if {[$net getBTermCount] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  set inputs {}
  foreach inst $drivers {
    if {![regexp {^(TIELO|TIEHI|BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return
    }
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_driver $input
  }
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan stitch: the design has no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Ports are placed before the chains exist, so their buffers are added here, at the pin.
proc port_buffer {block port_name input master_name} {
  set port [$block findBTerm $port_name]
  set name [string map {[ _ ] {}} $port_name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_buffer]
  set output [odb::dbNet_create $block ${name}_buffered]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  lassign [$port getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Placed scan flops with their clock net. A hop between flops of one clock net sees almost no
# skew, and a hop into the generated clock sees the skew of its gate, so the walk keeps the
# flops of one net together and leaves the generated clock to the head of each chain.
set flops {}
set generated {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan stitch: [$inst getName] is not placed, so chains can't follow placement"
  }
  set box [$inst getBBox]
  set clock_net [[$inst findITerm CLK] getNet]
  set clock_name [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
  if {$clock_net ne "NULL" && ![dict exists $generated $clock_name]} {
    set from_gate 0
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal] && [string match $generated_clock_gate_pattern [[$iterm getInst] getName]]} {
        set from_gate 1
      }
    }
    dict set generated $clock_name $from_gate
  }
  set on_generated [expr {$clock_net ne "NULL" && [dict get $generated $clock_name]}]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    $clock_name $on_generated]
}
set total [llength $flops]
if {$total < $chain_count} {
  error "scan stitch: $total scan flops for $chain_count chains"
}

# chain order along the west edge
set chains {}
for {set i 0} {$i < $chain_count} {incr i} {
  set port [$block findBTerm "scan_in\[$i\]"]
  if {$port eq "NULL" || [$block findBTerm "scan_out\[$i\]"] eq "NULL"} {
    error "scan stitch: scan_in\[$i\] or scan_out\[$i\] is missing"
  }
  set y $i
  lassign [$port getFirstPinLocation] found port_x port_y
  if {$found && [$port getFirstPinPlacementStatus] ne "NONE"} {
    set y $port_y
  }
  lappend chains [list $i $y]
}
set chains [lsort -real -index 1 $chains]

# balanced strips from south to north
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double([$block getDbUnitsPerMicron])}]
set order {}
set start 0
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set size [expr {$total / $chain_count + ($strip < $total % $chain_count)}]
  set members [lrange $flops $start [expr {$start + $size - 1}]]
  incr start $size

  # serpentine over an even number of bands, so that both ends lie at the west edge
  set low [lindex $members 0 2]
  set high [lindex $members end 2]
  set height [expr {($high - $low) / double([$block getDbUnitsPerMicron])}]
  set bands [expr {2 * max(1, round(sqrt($size * $height / (3.0 * $core_width)) / 2.0))}]
  set bands [expr {min($bands, 2 * ($size / 2))}]
  set walk {}
  foreach flop [lsort -integer -decreasing -index 2 [lsearch -all -inline -index 4 $members 1]] {
    lappend walk [lindex $flop 0]
  }
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $size / $bands}]
    set last [expr {($band + 1) * $size / $bands - 1}]
    set row [lsearch -all -inline -index 4 [lrange $members $first $last] 0]

    # clock nets in the order of their mean x in the band, flops by x within each
    set sums {}
    foreach flop $row {
      dict lappend sums [lindex $flop 3] [lindex $flop 1]
    }
    set keyed {}
    foreach flop $row {
      set xs [dict get $sums [lindex $flop 3]]
      set center [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      lappend keyed [list $center [lindex $flop 3] [lindex $flop 1] [lindex $flop 0]]
    }
    set keyed [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]]
    if {$band % 2} {
      set keyed [lreverse $keyed]
    }
    foreach entry $keyed {
      lappend walk [lindex $entry 3]
    }
  }

  # the last flop drives scan_out, so it must not be a synchronizer stage or drive another port
  for {set k [expr {[llength $walk] - 1}]} {$k >= 0} {incr k -1} {
    set inst [lindex $walk $k]
    set net [[$inst findITerm QN] getNet]
    if {![string match $first_stage_pattern [$inst getName]] && ($net eq "NULL" || [$net getBTermCount] == 0)} {
      break
    }
  }
  if {$k < 0} {
    error "scan stitch: no flop of strip $strip can end a chain"
  }
  set walk [concat [lreplace $walk $k $k] [list [lindex $walk $k]]]
  lappend order [lindex $chains $strip 0] $walk
}

# stitch, listing instances by their netlist names without the database's escapes
set report_dir [file join [file dirname [file normalize [info script]]] .. build cqm reports]
if {[info exists ::env(SCAN_REPORT_DIR)]} {
  set report_dir $::env(SCAN_REPORT_DIR)
}
file mkdir $report_dir
set summary [open [file join $report_dir scan_chains.txt] w]
set listing [open [file join $report_dir scan_chain_order.txt] w]
puts $summary "chain input output length output_polarity"
puts $listing "chain position instance inverted"
foreach {chain walk} [lsort -stride 2 -integer -index 0 $order] {
  set net [port_buffer $block "scan_in\[$chain\]" [port_net $block "scan_in\[$chain\]"] $port_buffer_master]
  set position 0
  foreach inst $walk {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne "NULL"} {
      $si disconnect
      remove_dead_driver $old
    }
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn connect $net
    }
    puts $listing "$chain $position [string map {\\ {}} [$inst getName]] [expr {$position % 2}]"
    incr position
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    remove_dead_driver $old
  }
  $port connect [port_buffer $block "scan_out\[$chain\]" $net $port_buffer_master]

  # each flop's QN drives the next SI, so a chain of odd length inverts
  set length [llength $walk]
  set polarity [expr {$length % 2 ? "inverted" : "true"}]
  puts $summary "$chain scan_in\[$chain\] scan_out\[$chain\] $length $polarity"
  puts "scan stitch: chain $chain, $length flops, output $polarity"
}
close $summary
close $listing
puts "scan stitch: $total scan flops on $chain_count chains"

# port buffers on the supplies
global_connect
