source [file join [file dirname [info script]] padding.tcl]

# The eligibility flops drive the north pins directly, so global placement starts with each
# one held under its pin, in five staggered rows. They are released again after it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set stagger 5

set flops {}
foreach bterm [$block getBTerms] {
  if {![string match elig_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set flop NULL
  for {set hop 0} {$hop < 3 && $net ne "NULL"} {incr hop} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[[$driver getMaster] isSequential] || [$driver findITerm SI] ne "NULL"} {
      set flop $driver
      break
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  if {$flop ne "NULL"} {
    lappend flops [list [lindex [$bterm getFirstPinLocation] 1] $flop]
  }
}

set index 0
foreach entry [lsort -integer -index 0 $flops] {
  lassign $entry pin_x flop
  set width [[$flop getMaster] getWidth]
  set x [expr {$pin_x - $width / 2 - [$core xMin]}]
  set x [expr {[$core xMin] + max(0, $x - $x % $site_width)}]
  set y [expr {[$core yMax] - (1 + $index % $stagger) * $row_height}]
  $flop setLocation $x $y
  $flop setPlacementStatus FIRM
  incr index
}
puts "eligibility flops: $index held under their pins"
