# The floorplan step repairs timing before any later step sets this list, and would
# otherwise swap in cells that synthesis was barred from.
set_dont_use $::env(DONT_USE_CELLS)
