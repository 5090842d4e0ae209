# one site each side of every cell with five or more signal pins and of every scan flop
set padded {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![string match CORE* [$master getType]]} {
      continue
    }
    set signal_pins 0
    set scan_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
      if {[$mterm getName] in {SE SI}} {
        incr scan_pins
      }
    }
    if {$signal_pins >= 5 || $scan_pins == 2} {
      lappend padded [$master getName]
    }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
puts "padding: one site each side on [llength $padded] masters"
