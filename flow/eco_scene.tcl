source [file join [file dirname [info script]] final_timing.tcl]

# extra constraints of the ECO, after the mode's own
set fragments [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : {}}]
foreach fragment $fragments {
  source $fragment
}
if {[llength $fragments] > 0} {
  read_spef $spef
}

# Figures and the ends under each margin, in ps. The timer frees the path ends of a search
# at the next one, so each end is read before any other figure is asked for.
set lines {}
foreach {check delay margin} [list setup max $::env(ECO_SETUP_MARGIN) hold min $::env(ECO_HOLD_MARGIN)] {
  set worst [format %.3f [worst_slack -$delay]]
  set total [format %.3f [total_negative_slack -$delay]]
  set ends [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000000 \
              -endpoint_path_count 1 -sort_by_slack]
  lappend lines [list $check $worst $total [llength $ends]]
  foreach end $ends {
    lappend lines [list end $check [format %.3f [get_property $end slack]] \
                     [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# The worst setup slack of each port group in the functional mode, where the stage keeps an
# added margin on the port paths (ECO_PORT_MARGIN, release 1.3).
if {[info exists ::env(ECO_PORT_MARGIN)] && $::env(ECO_PORT_MARGIN) ne "" && $mode eq "func"} {
  source [file join [file dirname [info script]] port_groups.tcl]
  foreach {name slack path} [port_group_slacks $::port_groups] {
    lappend lines [list port $name $slack]
  }
}

# slew and capacitance limits
with_output_to_variable limits {
  report_check_types -max_slew -max_capacitance -violators
}
set kind ""
set violations [dict create slew {} cap {}]
foreach line [split $limits \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {$line eq "max slew"} {
    set kind slew
  } elseif {$line eq "max capacitance"} {
    set kind cap
  } elseif {[regexp {^(\S+)\s+\S+\s+\S+\s+(\S+) \(VIOLATED\)$} $line -> pin slack] && $kind ne ""} {
    dict lappend violations $kind [list limit $kind $slack $pin]
  } elseif {[string match "*VIOLATED*" $line] || $kind eq ""} {
    error "eco scene: unparsed limit report line: $line"
  }
}
foreach kind {slew cap} {
  lappend lines [list $kind [llength [dict get $violations $kind]]]
  lappend lines {*}[dict get $violations $kind]
}

set scene_file $::env(ECO_SCENE_FILE)
set channel [open $scene_file.[pid] w]
puts $channel [join $lines \n]
close $channel
file rename -force $scene_file.[pid] $scene_file
