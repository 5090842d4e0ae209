source [file join [file dirname [info script]] padding.tcl]

# clock wires are estimated on M5, where the trunks run
set_wire_rc -clock -layer M5

# The tree builder would put the macros on a tree of their own, clocked apart from the
# registers around them. Their clock pins are taken off the clock here and hung on the
# register tree after it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}
puts "macro clock pins: [llength $::macro_clock_pins] taken off the clock for the tree"

# options of the tree builder that OpenROAD's lacks
if {[env_var_exists_and_non_empty PNR_CTS_TCL]} {
  source $::env(PNR_CTS_TCL)
}
