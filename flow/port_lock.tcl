# The cell beside each pin is locked once legalized, since timing repair moves cells to shorten
# late wires and took port buffers up to 32 um from their pins. Clock ports are left to the tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set locked 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[$bterm getIoType] ne "OUTPUT" && [llength $iterms] != 1} {
    continue
  }
  foreach iterm $iterms {
    if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} {
      continue
    }
    [$iterm getInst] setPlacementStatus LOCKED
    incr locked
  }
}
puts "port cells: $locked locked beside their pins"
