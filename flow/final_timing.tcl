set work $::env(FINAL_TIMING_WORK)
set database $work/final.odb
set spef $work/final.spef

# parasitics, when no mode is named
if {![info exists ::env(FINAL_TIMING_MODE)]} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(FINAL_TIMING_DEF)
  write_db $database

  # The platform's setRC.tcl gives the cut resistances in kilohms, which the extractor takes as
  # ohms, so every via would count as a short. Its values are set here in ohms.
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

# one mode at one corner
set mode $::env(FINAL_TIMING_MODE)
set corner $::env(FINAL_TIMING_CORNER)
set constraints [dict get [dict create func $::env(LAYOUT_SDC) shift $::env(LAYOUT_SHIFT_SDC)] $mode]
set libraries [dict get [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]

# The clock gates' falling arc from CLK holds a condition on ENA and SE. With either one held
# at 1, OpenSTA then passes no edge through the gate and leaves its registers untimed, so the
# arc is read from a copy without the condition. A library whose gates word it otherwise stops
# the run.
file mkdir $work/liberty
foreach library $libraries {
  set channel [open $library rb]
  if {[file extension $library] eq ".gz"} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  set condition {when : "(ENA) + (!ENA * SE)";}
  if {[string first "cell (ICGx" $text] >= 0 && [string first $condition $text] < 0} {
    error "final timing: $library has clock gates without the condition on their falling arc"
  }
  if {[string first $condition $text] >= 0} {
    set library $work/liberty/[file rootname [file tail $library]].lib
    set channel [open $library.[pid] w]
    puts -nonewline $channel [string map [list $condition {}] $text]
    close $channel
    file rename -force $library.[pid] $library
  }
  read_liberty $library
}

read_db $database

# The SDC's port budgets count from the register nearest the mean clock arrival, which needs
# the wires, so the parasitics come before it. They are read again after it, since the timer
# keeps the reduced model of a net whose load the SDC changed after an arrival was asked for.
read_spef $spef
set ::clock_tree_built 1
source $constraints
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

set_cmd_units -time ps
set line [format "%-6s %-6s %10.3f %10.3f %10.3f %10.3f" $mode $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
puts $line
set channel [open $::env(FINAL_TIMING_LINE) w]
puts $channel $line
close $channel
