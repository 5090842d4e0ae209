# layout picture with the spare groups highlighted and the wiring hidden: LVT logic groups in
# one colour, SLVT groups in a second and cfg_clk groups in a third
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set colour {}
set stream [open $::env(SPARE_LISTING) r]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string match "group *" $line]} {
    continue
  }
  lassign $line group kind flavour clock
  dict set colour $group [expr {$clock eq "cfg_clk" ? 2 : ($flavour eq "SL" ? 1 : 0)}]
}
close $stream

set spares {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
    if {![dict exists $colour $group]} {
      error "spare picture: $group is not in $::env(SPARE_LISTING)"
    }
    dict set spares [$inst getName] [dict get $colour $group]
  }
}
if {[dict size $spares] == 0} {
  error "spare picture: no spare cell in $::env(PICTURE_DEF)"
}
puts "spare picture: [dict size $spares] spare cells of [dict size $colour] groups"

proc draw_spares {spares path} {
  dict for {name group} $spares {
    gui::highlight_inst $name $group
  }
  save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $path
  gui::hide
}
gui::show [list draw_spares $spares $::env(PICTURE_PNG)] false
