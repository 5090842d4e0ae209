# clock arrival at every register and macro clock pin, one corner per run

foreach lef $::env(SKEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}
read_def $::env(SKEW_DEF)
read_sdc $::env(SKEW_SDC)

# OCV derating is left out so that the spread is the tree's own.
unset_timing_derate
set_propagated_clock [all_clocks]

# parasitics
source $::env(SKEW_RC)
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
  set parasitics "spef $::env(SKEW_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# sinks: flop and latch clock pins, and macro pins reached by a clock
set sinks [all_registers -clock_pins]
set block_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}
foreach master $block_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $pin clocks]] > 0} {
        lappend sinks $pin
      }
    }
  }
}

set out [open $::env(SKEW_ARRIVALS) w]
puts $out "unit [sta::unit_scale time]"
puts $out "parasitics $parasitics"
foreach pin $sinks {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  puts $out "pin [get_full_name $pin] [join $names ,] [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]"
}
close $out
puts "clock skew: [llength $sinks] sinks written to $::env(SKEW_ARRIVALS)"
