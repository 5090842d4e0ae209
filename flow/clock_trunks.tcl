# Clock nets above the leaves reach no register or macro clock pin. They are found by a walk
# from the clock ports through every cell whose output carries the clock.
set block [ord::get_db_block]
set ::clock_trunk_nets {}
set pending {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL" && [sta::is_clock [sta::find_pin [$bterm getName]]]} {
    lappend pending [$bterm getNet]
  }
}
set seen {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set outputs {}
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"
          && [sta::is_clock [sta::find_pin [$output getName]]]} {
        lappend outputs [$output getNet]
      }
    }
    if {[llength $outputs] == 0} {
      incr sinks
    }
    lappend pending {*}$outputs
  }
  if {$sinks == 0} {
    lappend ::clock_trunk_nets [$net getName]
  }
}
puts "clock trunks: [llength $::clock_trunk_nets] of [dict size $seen] clock nets reach no register or macro"

# the router's own setting keeps them to the clock layers
if {[env_var_exists_and_non_empty PNR_ROUTE_TCL]} {
  source $::env(PNR_ROUTE_TCL)
}
