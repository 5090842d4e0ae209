# revision 2 layout: the added cells and the rerouted nets highlighted, over the whole die
# and over the box that holds them
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set cells {}
set nets {}
set stream [open $::env(CHANGES_FILE) r]
gets $stream
while {[gets $stream line] >= 0} {
  lassign $line kind name x1 y1 x2 y2
  if {$kind eq "shape"} {
    continue
  } elseif {$kind eq "cell"} {
    lappend cells $name
  } else {
    lappend nets $name
  }
  lappend xs $x1 $x2
  lappend ys $y1 $y2
}
close $stream
set area [list [expr {[tcl::mathfunc::min {*}$xs] - 5}] [expr {[tcl::mathfunc::min {*}$ys] - 5}] \
  [expr {[tcl::mathfunc::max {*}$xs] + 5}] [expr {[tcl::mathfunc::max {*}$ys] + 5}]]
puts "rev2 picture: [llength $cells] cells, [llength $nets] nets, area $area um"

proc draw {cells nets area path} {
  foreach name $nets {
    gui::highlight_net $name 1
  }
  foreach name $cells {
    gui::highlight_inst $name 0
  }
  save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $path.die.png
  save_image -area $area -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $path.zoom.png
  gui::hide
}
gui::show [list draw $cells $nets $area $::env(PICTURE_PNG)] false
