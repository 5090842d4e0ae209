# Release 1.3: the cells on each clock trunk net (the nets above the leaves, which reach no
# register or macro) are kept TRUNK_PADDING_SITES sites apart on each side. Where a trunk
# buffer abutted the next buffer of its net, the router joined their pins by an M2 strap
# instead of keeping the net on M5 and M6. The padding holds in each session that legalizes
# after the tree is built, so it is set again in each of them.
set block [ord::get_db_block]
set pending {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL" && [sta::is_clock [sta::find_pin [$bterm getName]]]} {
    lappend pending [$bterm getNet]
  }
}
set seen {}
set trunk_cells {}
set trunk_nets 0
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set sinks 0
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend cells $inst
    if {![$iterm isInputSignal]} {
      continue
    }
    set outputs {}
    foreach output [$inst getITerms] {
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
    incr trunk_nets
    foreach inst $cells {
      dict set trunk_cells [$inst getName] $inst
    }
  }
}
set sites $::env(TRUNK_PADDING_SITES)
if {[dict size $trunk_cells] > 0} {
  set_placement_padding -instances [dict values $trunk_cells] -left $sites -right $sites
}
puts "trunk padding: $sites sites each side on [dict size $trunk_cells] cells of $trunk_nets trunk nets"
