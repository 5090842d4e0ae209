# Spare cells for metal-only changes (release 1.3), made after the last global placement and
# before the scan chains are stitched. Each group holds the logic cells of the commonest fixes,
# all inputs on the group's own tie-low cell and all outputs open, and two scan flops with D on
# the tie cell, SE on scan_en as the scan swap connects it, and SI left for the stitch, which
# then puts them on the chains like every other scan flop.
#
# Groups, by kind:
#   grid     a 9 by 6 grid over the core, less the points on macros and in the channels
#   channel  two in each channel between the macro pairs, at a quarter and three quarters of
#            the macro height
#   dense    one where the named cells of the counter bank, the register access and the
#            completion engine stand densest
#   slvt     SLVT logic beside the registers of the worst south input paths and in the middle
#            of the worst grant path, where an LVT gate could not be added in the metal alone
#   cfg      two beside the AXI4-Lite slave, their flops on cfg_clk
# Every group's logic spares and tie cell are dont_touch; its flops are left free, since the
# clock tree builder stops on a dont_touch flop. The groups are listed in SPARE_LISTING.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cells of one group: {kind master-stem count}; the flavour suffix is added by the group
set spare_logic {
  inv INVx1 2
  buf BUFx2 1
  nand2 NAND2x1 2
  nor2 NOR2x1 2
  and2 AND2x2 1
  or2 OR2x2 1
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  ao22 AO22x1 1
  xor2 XOR2x1 1
}
set spare_tie TIELOx1
set spare_flop SDFHx1
set spare_flops_per_group 2
# the flops are LVT in every group, as every register of the grade
set flop_flavour L

set grid_columns 9
set grid_rows 6
set channel_fractions {0.25 0.75}
set dense_units {u_counter_bank u_csr u_completion}
set dense_bin_um 9.0
# a density group closer than this to another group is not made
set dense_min_gap_um 6.0
set slvt_path_count 1
set cfg_groups 2
set cfg_offset_um 3.0

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set core [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]

# macros, as boxes in um
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  }
}
if {[llength $macros] == 0} {
  error "spare cells: the design has no macro"
}
proc on_macro {macros x y {halo 0.0}} {
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $halo && $x <= $x1 + $halo && $y >= $y0 - $halo && $y <= $y1 + $halo} {
      return 1
    }
  }
  return 0
}

# nets every group needs
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  error "spare cells: no net on the port scan_en"
}
set scan_enable [$scan_port getNet]
set core_clock_port [$block findBTerm core_clk]
if {$core_clock_port eq "NULL" || [$core_clock_port getNet] eq "NULL"} {
  error "spare cells: no net on the port core_clk"
}
set core_clock [$core_clock_port getNet]
set cfg_clock NULL
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *cfg_clock* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set cfg_clock [$iterm getNet]
      }
    }
  }
}
if {$cfg_clock eq "NULL"} {
  error "spare cells: no output net on the cfg_clk gate"
}
# the free-running tree: at least one scan flop of the netlist hangs on the port's net itself
set on_port_net 0
foreach iterm [$core_clock getITerms] {
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    incr on_port_net
  }
}
if {$on_port_net == 0} {
  error "spare cells: no scan flop hangs on the net of core_clk, so it is not the free-running tree"
}

# ---- group places ----------------------------------------------------------------------
set places {}
proc add_place {kind x y flavour clock note} {
  upvar places places
  lappend places [list $kind $x $y $flavour $clock $note]
}

# channels: the gaps between horizontally neighbouring macros of one band, narrower than a
# macro pair's outside reach
set edges [lsort -real -index 0 $macros]
set channel_boxes {}
for {set i 0} {$i + 1 < [llength $edges]} {incr i} {
  lassign [lindex $edges $i] ax0 ay0 ax1 ay1
  lassign [lindex $edges [expr {$i + 1}]] bx0 by0 bx1 by1
  set gap [expr {$bx0 - $ax1}]
  if {$gap <= 1.0 || $gap > 20.0 || abs($ay0 - $by0) > 0.01} {
    continue
  }
  lappend channel_boxes [list $ax1 $ay0 $bx0 $ay1]
}

# grid; a point in a channel is left to the channel's own groups, which stand at the same
# heights
set pitch_x [expr {($core_x1 - $core_x0) / $grid_columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $grid_rows}]
set grid_skipped 0
set grid_in_channels 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
    if {[on_macro $macros $x $y]} {
      incr grid_skipped
      continue
    }
    if {[on_macro $channel_boxes $x $y]} {
      incr grid_in_channels
      continue
    }
    add_place grid $x $y L core_clk "column $column row $row"
  }
}

foreach box $channel_boxes {
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  foreach fraction $channel_fractions {
    set y [expr {$y0 + $fraction * ($y1 - $y0)}]
    add_place channel $x $y L core_clk [format "channel %.2f to %.2f um" $x0 $x1]
  }
}
set channels [llength $channel_boxes]

# density extras: the bin holding most named cells of each unit
proc unit_cells {block prefix} {
  set points {}
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend points [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  return $points
}
foreach unit $dense_units {
  set points [unit_cells $block $unit]
  if {[llength $points] == 0} {
    error "spare cells: no placed cell of $unit"
  }
  set bins {}
  foreach point $points {
    lassign $point x y
    set key [list [expr {int(($x - $core_x0) / $dense_bin_um)}] [expr {int(($y - $core_y0) / $dense_bin_um)}]]
    dict lappend bins $key $point
  }
  set best {}
  set most 0
  foreach key [lsort [dict keys $bins]] {
    set count [llength [dict get $bins $key]]
    if {$count > $most} {
      set most $count
      set best $key
    }
  }
  set sx 0.0
  set sy 0.0
  foreach point [dict get $bins $best] {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set x [expr {$sx / $most}]
  set y [expr {$sy / $most}]
  set nearest inf
  foreach place $places {
    set d [expr {abs([lindex $place 1] - $x) + abs([lindex $place 2] - $y)}]
    set nearest [expr {min($nearest, $d)}]
  }
  if {$nearest < $dense_min_gap_um} {
    puts [format "spare cells: %s densest at %.1f %.1f um (%d cells in %.0f um), %.1f um from a group: none added" \
      $unit $x $y $most $dense_bin_um $nearest]
    continue
  }
  add_place dense $x $y L core_clk [format "%s, %d named cells in a %.0f um bin" $unit $most $dense_bin_um]
}

# SLVT groups at the worst paths that can't take an LVT gate
estimate_parasitics -placement
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  return [lsort -unique $cells]
}
proc inst_center {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare cells: no instance $name"
  }
  set box [$inst getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
foreach {label ports where} {credit_ready credit_ready end cpl_valid cpl_valid end grant {grant_*} middle} {
  set paths [find_timing_paths -from [get_ports $ports] -path_delay max -sort_by_slack \
    -group_path_count $slvt_path_count -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "spare cells: no timing path from $ports"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set end [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  if {$where eq "end"} {
    set target $end
  } else {
    set cells [lsearch -all -inline -not -exact [path_cells $path] $end]
    if {[llength $cells] == 0} {
      error "spare cells: the worst path from $ports holds no cell before its end"
    }
    set target [lindex $cells [expr {[llength $cells] / 2}]]
  }
  lassign [inst_center $block $target] x y
  add_place slvt $x $y SL core_clk [format "%s: worst path to %s, slack %.1f, beside %s" $label $end $slack $target]
}

# cfg_clk groups beside the AXI4-Lite slave
set points [unit_cells $block u_axi_slave]
if {[llength $points] == 0} {
  error "spare cells: no placed cell of u_axi_slave"
}
set sx 0.0
set sy 0.0
foreach point $points {
  set sx [expr {$sx + [lindex $point 0]}]
  set sy [expr {$sy + [lindex $point 1]}]
}
set ax [expr {$sx / [llength $points]}]
set ay [expr {$sy / [llength $points]}]
for {set i 0} {$i < $cfg_groups} {incr i} {
  set y [expr {$ay + ($i - ($cfg_groups - 1) / 2.0) * 2 * $cfg_offset_um}]
  add_place cfg $ax $y L cfg_clk [format "AXI4-Lite slave, mean of %d named cells at %.1f %.1f um" [llength $points] $ax $ay]
}

# ---- cells -----------------------------------------------------------------------------
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]

proc row_at {rows y} {
  foreach row $rows {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return NULL
}

proc master_of {stem flavour} {
  set master [[ord::get_db] findMaster ${stem}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "spare cells: no master ${stem}_ASAP7_75t_$flavour"
  }
  return $master
}

# cells of a group in two rows: logic and tie in the lower, flops in the upper
proc place_row {block rows x0 y insts site_width} {
  set row [row_at $rows $y]
  if {$row eq "NULL"} {
    error "spare cells: no row at y [to_um $y] um"
  }
  set x $x0
  foreach inst $insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    # one site of room on each side, the padding of padded cells
    set x [expr {$x + [[$inst getMaster] getWidth] + 2 * $site_width}]
  }
  return $x
}

set listing_path $::env(SPARE_LISTING)
file mkdir [file dirname $listing_path]
set listing [open $listing_path w]
puts $listing "# spare groups made by flow/spare_cells.tcl after global placement; coordinates in um"
puts $listing "group kind flavour clock x y cells note"

set index 0
set total 0
set counts {}
foreach place $places {
  lassign $place kind x y flavour clock note
  set prefix [format "spare_g%02d" $index]
  set tie [odb::dbInst_create $block [master_of $spare_tie L] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  set logic {}
  foreach {kind_name stem count} $spare_logic {
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block [master_of $stem $flavour] ${prefix}_${kind_name}_$k]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend logic $inst
      dict incr counts [[$inst getMaster] getName]
    }
  }
  set flops {}
  set clock_net [expr {$clock eq "cfg_clk" ? $cfg_clock : $core_clock}]
  for {set k 0} {$k < $spare_flops_per_group} {incr k} {
    set flop [odb::dbInst_create $block [master_of $spare_flop $flop_flavour] ${prefix}_flop_$k]
    [$flop findITerm D] connect $tie_net
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm CLK] connect $clock_net
    lappend flops $flop
    dict incr counts "[[$flop getMaster] getName] on $clock"
  }
  dict incr counts [[$tie getMaster] getName]

  # placement: the group's middle at the place, clear of the macros and inside the core
  set width 0
  foreach inst [concat $logic [list $tie]] {
    set width [expr {$width + [[$inst getMaster] getWidth] + 2 * $site_width}]
  }
  set left [expr {[um $x] - $width / 2}]
  set right [expr {$left + $width}]
  set bottom [expr {[um $y] - $row_height}]
  set top [expr {[um $y] + $row_height}]
  foreach box $macros {
    lassign $box mx0 my0 mx1 my1
    if {$right > [um $mx0] && $left < [um $mx1] && $top > [um $my0] && $bottom < [um $my1]} {
      if {[um $x] < ([um $mx0] + [um $mx1]) / 2} {
        set left [expr {[um $mx0] - $width - 2 * $site_width}]
      } else {
        set left [expr {[um $mx1] + 2 * $site_width}]
      }
    }
  }
  set left [expr {max($left, [$core xMin] + 2 * $site_width)}]
  set left [expr {min($left, [$core xMax] - $width - 2 * $site_width)}]
  set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
  set bottom [expr {max($bottom, [$core yMin])}]
  set bottom [expr {min($bottom, [$core yMax] - 2 * $row_height)}]
  set bottom [expr {[$core yMin] + (($bottom - [$core yMin]) / $row_height) * $row_height}]
  place_row $block $rows $left $bottom [concat $logic [list $tie]] $site_width
  place_row $block $rows $left [expr {$bottom + $row_height}] $flops $site_width

  foreach inst [concat $logic [list $tie]] {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  set cells [expr {[llength $logic] + 1 + [llength $flops]}]
  incr total $cells
  puts $listing [format "%s %s %s %s %.2f %.2f %d %s" $prefix $kind $flavour $clock \
    [to_um [expr {$left + $width / 2}]] [to_um [expr {$bottom + $row_height}]] $cells [string map {" " _} $note]]
  incr index
}
close $listing

global_connect
dict for {name count} [lsort -stride 2 $counts] {
  puts "spare cells: $count $name"
}
set kinds {}
foreach place $places {
  dict incr kinds [lindex $place 0]
}
puts "spare cells: $index groups ([join [lmap {k v} $kinds {string cat "$v $k"}] {, }]), $total cells,\
  $grid_skipped grid points on macros, $grid_in_channels in $channels channels"
