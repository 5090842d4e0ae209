# Port timing of one mode at one corner, from the views, from what sign-off loads, or from the
# block's Liberty view in a wrapper. Figures count from the edge at core_clk and leave out
# uncertainty, as the Liberty view does. Input setup is the data path from the port plus the
# register's setup time less its clock latency, and input hold is that latency plus the hold
# time less the shortest data path. The report's arrivals along a path count from its own
# launching edge, where its data arrival time also holds the cycles between the clocks.
package require json

set corner $::env(PORTS_CORNER)
set mode $::env(PORTS_MODE)
set source $::env(PORTS_SOURCE)

if {$source eq "views"} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
  read_verilog $::env(VIEWS)/cqm.v
  link_design cqm
  read_sdc $::env(VIEWS)/cqm_$mode.sdc
  read_spef $::env(VIEWS)/cqm_$corner.spef
} elseif {$source eq "signoff"} {
  # Sign-off's own libraries, its database of the layout and its parasitics, read in its order.
  # The libraries are listed in its timing script.
  set kit_corner [dict get {slow SS fast FF} $corner]
  set script [open $::env(SIGNOFF_OUT)/timing/$mode/$kit_corner/sta.tcl]
  if {![regexp {set ::so::libs \[list ([^\]]*)\]} [read $script] -> libraries]} {
    error "no library list in sign-off's timing script of $mode at $kit_corner"
  }
  close $script
  foreach library $libraries {
    read_liberty $library
  }
  read_db $::env(SIGNOFF_OUT)/layout/final.odb
  read_spef $::env(SIGNOFF_OUT)/parasitics/$kit_corner.spef
  set ::clock_tree_built 1
  source $::env(SIGNOFF_SDC)
  set_propagated_clock [all_clocks]
} else {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }

  # The view holds the block's clock tree, and its check arcs hold the block's derates too. Its
  # delay arcs are written without them, so the wrapper derates them as a chip would, beside the
  # clock, the drivers and the loads of the block's own constraints.
  read_liberty $::env(VIEWS)/cqm_$corner.lib
  read_verilog $::env(MODEL_TOP)
  link_design cqm_model_top
  create_clock -name core_clk -period 1250 [get_ports core_clk]
  set_propagated_clock [all_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
  set_load 4 [all_outputs]
  set_load 8 [get_ports -filter "direction == output" {cpl_* credit_*}]
  set_input_delay 0 -clock core_clk [all_inputs -no_clocks]
  set_output_delay 0 -clock core_clk [all_outputs]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# Each port's figure is read from its worst path. Clock reconvergence pessimism removal between
# the reference pin and a register can make that path another than the one with the worst
# figure, so PORTS_CRPR=0 turns it off.
if {[info exists ::env(PORTS_CRPR)] && $::env(PORTS_CRPR) eq "0"} {
  sta::set_crpr_enabled 0
}

# the report is empty where no path is found
proc checks {args} {
  sta::redirect_string_begin
  set failed [catch {report_checks {*}$args -format json -digits 6} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  if {[string trim $text] eq ""} {
    return {}
  }
  return [dict get [json::json2dict $text] checks]
}

# The JSON report gives times to four digits, which is a picosecond at the arrivals of the
# inputs (1.4 ns past the edge on cfg_clk). The data path's ends are read again, to full
# precision, from the same search's paths, in seconds, and each must end where the report's does.
proc data_ends {args} {
  set ends {}
  foreach path [find_timing_paths {*}$args] {
    set points [get_property $path points]
    lappend ends [list [get_full_name [get_property $path endpoint]] \
      [sta::time_ui_sta [get_property [lindex $points 0] arrival]] \
      [sta::time_ui_sta [get_property [lindex $points end] arrival]]]
  }
  return $ends
}

proc matched_end {ends index check} {
  if {$index >= [llength $ends]} {
    error "no precise path for the report's path $index to [dict get $check endpoint]"
  }
  lassign [lindex $ends $index] endpoint first last
  if {$endpoint ne [dict get $check endpoint]} {
    error "the precise path $index ends at $endpoint, the report's at [dict get $check endpoint]"
  }
  return [list $first $last]
}

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

proc worst {values side} {
  if {[llength $values] == 0} {
    return -
  }
  return [format %.1f [tcl::mathfunc::$side {*}$values]]
}

set output [open $::env(PORTS_FILE) w]
puts $output "port\tdirection\tsetup\thold\tclock_to_output_max\tclock_to_output_min"
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports} {
    continue
  }
  set figures {}
  if {$direction eq "input"} {
    foreach side {max min} {
      set values {}
      set ends [data_ends -from $port -path_delay $side]
      set index -1
      foreach check [checks -from $port -path_delay $side] {
        incr index
        if {[dict get $check type] ne "check"} {
          continue
        }
        lassign [matched_end $ends $index $check] first last
        set data [expr {$last - $first}]
        set latency [dict get [lindex [dict get $check target_clock_path] end] arrival]
        set margin [dict get $check margin]
        if {$side eq "max"} {
          lappend values [picoseconds [expr {$data + $margin - $latency}]]
        } else {
          lappend values [picoseconds [expr {$latency + $margin - $data}]]
        }
      }
      lappend figures [worst $values max]
    }
    lappend figures - -
  } else {
    lappend figures - -
    foreach side {max min} {
      set values {}
      set ends [data_ends -to $port -path_delay $side]
      set index -1
      foreach check [checks -to $port -path_delay $side] {
        incr index
        if {![dict exists $check source_clock_path]} {
          continue
        }
        lassign [matched_end $ends $index $check] first last
        set clock [lindex [get_clocks [dict get $check source_clock]] 0]
        set launch [lindex [$clock waveform] [expr {[dict get $check source_clock_edge] eq "fall"}]]
        lappend values [picoseconds [expr {$last - $launch}]]
      }
      lappend figures [worst $values $side]
    }
  }
  puts $output "$name\t$direction\t[join $figures \t]"
}

# clock latency at the registers, midway between early and late
if {$source ne "model"} {
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      # a register that the clock does not reach reads an infinite arrival
      if {[string is double -strict $early] && [string is double -strict $late]
          && abs($early) < 1e20 && abs($late) < 1e20} {
        lappend arrivals [picoseconds [sta::time_ui_sta [expr {($early + $late) / 2}]]]
      }
    }
    if {[llength $arrivals]} {
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts $output "latency\t[get_name $clock]\t[worst $arrivals min]\t[format %.1f $mean]\t[worst $arrivals max]\t[llength $arrivals]"
    }
  }
}
close $output
puts "ports: written to $::env(PORTS_FILE)"
