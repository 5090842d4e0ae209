# The router's timing repair may also move placed cells and change the clock tree, and its
# hold repair pads ends that already meet the margin. In an ECO both are held back, so the
# rest of the layout keeps its place and only failing ends get cells.
set ::eco_setup_args {-skip_cell_moves}
set ::eco_hold_args {-skip_cell_moves -hold_missed_only}
