# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps of M6 and M7 go in the free part of each reserved period, which is read back from
# the routing blockages. They sit near its lower edge, where every macro has an M7 pair over it.
proc free_part {layer_name origin} {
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
  set period [ord::dbu_to_microns [expr {[lindex $bands 1 0] - $first_low}]]
  set low [expr {fmod([ord::dbu_to_microns $first_high] - $origin, $period)}]
  if {$low < 0} {
    set low [expr {$low + $period}]
  }
  return [list $period $low]
}

set core [[ord::get_db_block] getCoreArea]
set strap_width 0.544
set strap_spacing 1.0
set strap_margin 0.3
lassign [free_part M6 [ord::dbu_to_microns [$core yMin]]] m6_pitch m6_low
lassign [free_part M7 [ord::dbu_to_microns [$core xMin]]] m7_pitch m7_low

# a layout may move the bands' upper edges and keep its straps, mesh and supply pins in place
set m6_margin [expr {[info exists ::env(STRAP_MARGIN_M6)] ? $::env(STRAP_MARGIN_M6) : $strap_margin}]
set m7_margin [expr {[info exists ::env(STRAP_MARGIN_M7)] ? $::env(STRAP_MARGIN_M7) : $strap_margin}]
set m6_offset [expr {$m6_low + $m6_margin + $strap_width / 2}]
set m7_offset [expr {$m7_low + $m7_margin + $strap_width / 2}]

# Each M8 or M9 strap covers the M6 or M7 strap of its net, so the vias from M9 down to M6 stack.
set mesh_width 1.6
set mesh_spacing 1.0
set overhang [expr {($mesh_width + $mesh_spacing - $strap_width - $strap_spacing) / 2}]

# core grid, M9 carries the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $m6_pitch \
  -offset [expr {$m6_offset - $overhang}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $m7_pitch \
  -offset [expr {$m7_offset - $overhang}]

# Cut pitches keep the V6 and V8 arrays at the spacing that the rule deck wants.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The macros draw most of the current, so their M4 rails get dense M5 straps of their own.
# The straps keep 0.8 um from either edge, so the signal pins stay reachable however a macro is mirrored.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid macros -layer M5 -width 0.312 -spacing 0.2 -pitch 1.92 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
