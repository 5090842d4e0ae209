proc eco_puts {report line} {
  puts $line
  puts $report $line
}

# The platform's rules hold one model, so the slow and the fast corner take the same
# parasitics. Every scene of both modes reads them.
proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  report_parasitic_annotation
}

# every failing check as {kind scene slack from to}, in ps
proc eco_failing {} {
  set failing {}
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach {kind delay} {setup max hold min} {
      foreach end [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
                     -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        if {$slack < 0} {
          lappend failing [list $kind $scene $slack [get_full_name [get_property $end startpoint]] \
                             [get_full_name [get_property $end endpoint]]]
        }
      }
    }
    with_output_to_variable limits {
      report_check_types -max_slew -max_capacitance -violators -scenes $scene
    }
    set kind ""
    foreach line [split $limits \n] {
      if {$line eq "max slew"} {
        set kind slew
      } elseif {$line eq "max capacitance"} {
        set kind cap
      } elseif {[regexp {^(\S+)\s+\S+\s+\S+\s+(\S+) \(VIOLATED\)} $line -> pin slack]} {
        if {$kind eq ""} {
          error "eco: unparsed limit report line: $line"
        }
        lappend failing [list $kind $scene $slack $pin ""]
      }
    }
  }
  return $failing
}

proc eco_summary {report stage failing} {
  eco_puts $report "\ntiming $stage"
  eco_puts $report [format "  %-11s %-6s %10s %7s" scene check worst failing]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach {kind delay} {setup max hold min} {
      set worst [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack \
                           -group_path_count 1 -endpoint_path_count 1] 0]
      set slack [expr {$worst eq "" ? "n/a" : [format %.1f [get_property $worst slack]]}]
      set count [llength [lsearch -all -exact -index 0 [lsearch -all -inline -exact -index 1 $failing $scene] $kind]]
      eco_puts $report [format "  %-11s %-6s %10s %7d" $scene $kind $slack $count]
    }
    foreach kind {slew cap} {
      set count [llength [lsearch -all -exact -index 0 [lsearch -all -inline -exact -index 1 $failing $scene] $kind]]
      eco_puts $report [format "  %-11s %-6s %10s %7d" $scene $kind "" $count]
    }
  }
  if {[llength $failing] == 0} {
    eco_puts $report "failing $stage: none"
    return
  }
  eco_puts $report "failing $stage (kind, scene, slack in ps, from, to):"
  foreach line [lsort -real -index 2 $failing] {
    lassign $line kind scene slack from to
    eco_puts $report [format "  %-5s %-11s %8.1f  %s%s" $kind $scene $slack $from \
                        [expr {$to eq "" ? "" : " -> $to"}]]
  }
}

proc eco_route_violations {drc_report} {
  if {![file exists $drc_report]} {
    error "eco: no violation report $drc_report"
  }
  set count 0
  set stream [open $drc_report r]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {$count == 0 && [string trim $line] ne ""} {
      error "eco: unparsed line in $drc_report: $line"
    }
  }
  close $stream
  return $count
}

# A pin that the router finds no access to can stop the route on a net that the ECO did not
# touch. The wires of the nets and pins that the message names are destroyed and the route
# is called once more. An error that names none stops the ECO.
proc eco_route {route_args drc_report} {
  file delete $drc_report
  if {![catch {detailed_route {*}$route_args} message]} {
    return
  }
  set block [ord::get_db_block]
  set nets {}
  foreach word [regsub -all {[^A-Za-z0-9_./\[\]$]} $message " "] {
    set net [$block findNet $word]
    if {$net eq "NULL"} {
      set iterm [$block findITerm $word]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend nets [$net getName]
    }
  }
  if {[llength $nets] == 0} {
    error $message
  }
  puts "detailed route stopped: wires of [llength $nets] nets destroyed: $nets"
  file delete $drc_report
  detailed_route {*}$route_args
}
