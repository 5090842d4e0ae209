# floorplan picture: placed cells coloured by unit, supply hidden
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# highlight group of each unit, by instance name
set units {
  {u_counter_bank\.} 0
  {u_history\.} 1
  {u_completion\.} 2
  {u_credit_pools\.} 3
  {(u_csr|u_axi_slave|u_cfg_clock|u_cfg_reset_sync|cfg_reset)} 4
  {u_grant_ingress\.} 7
}

# Synthesis keeps the unit in the names of registers and macros only. Every other cell takes
# the unit that most of its neighbours on signal nets carry, pass by pass.
set block [ord::get_db_block]
set label {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {pattern group} $units {
    if {[regexp "^$pattern" $name]} {
      dict set label $name $group
      break
    }
  }
}

for {set pass 0} {$pass < 12} {incr pass} {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $label $name]} {
      continue
    }
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[dict exists $label $other_name]} {
          dict incr votes [dict get $label $other_name]
        }
      }
    }
    if {[dict size $votes] > 0} {
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 -integer $votes]] 0]
      dict set found $name $best
    }
  }
  if {[dict size $found] == 0} {
    break
  }
  set label [dict merge $label $found]
}
puts "unit picture: [dict size $label] of [llength [$block getInsts]] cells given a unit"

proc draw_units {label path} {
  dict for {name group} $label {
    gui::highlight_inst $name $group
  }
  save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $path
  gui::hide
}
gui::show [list draw_units $label $::env(PICTURE_PNG)] false
