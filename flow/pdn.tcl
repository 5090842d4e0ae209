# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps of M6 and M7 go in the middle of the free part of each reserved period.
# The period and the free part are read back from the routing blockages.
proc free_strap_offset {layer_name origin pair_width} {
  set block [ord::get_db_block]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer_name} {
      continue
    }
    if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
      lappend bands [list [$box yMin] [$box yMax]]
    } else {
      lappend bands [list [$box xMin] [$box xMax]]
    }
  }
  set bands [lsort -integer -index 0 $bands]
  if {[llength $bands] < 2} {
    utl::error FLW 902 "fewer than two reserved bands on $layer_name"
  }
  lassign [lindex $bands 0] first_low first_high
  set second_low [lindex $bands 1 0]
  set period [ord::dbu_to_microns [expr {$second_low - $first_low}]]
  set center [ord::dbu_to_microns [expr {($first_high + $second_low) / 2}]]
  set offset [expr {fmod($center - $pair_width / 2.0 - $origin, $period)}]
  if {$offset < 0} {
    set offset [expr {$offset + $period}]
  }
  return [list $period $offset]
}

set core [[ord::get_db_block] getCoreArea]
set strap_width 0.544
set strap_spacing 0.16
set pair_width [expr {2 * $strap_width + $strap_spacing}]
lassign [free_strap_offset M6 [ord::dbu_to_microns [$core yMin]] $pair_width] m6_pitch m6_offset
lassign [free_strap_offset M7 [ord::dbu_to_microns [$core xMin]] $pair_width] m7_pitch m7_offset

# core grid, M9 carries the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.24 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.24 -offset 2.0

# Cut pitches keep the V6 and V8 arrays at the spacing that the rule deck wants.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: M5 straps cross their M4 rails
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo 0.5
add_pdn_connect -grid macros -layers {M4 M5}
