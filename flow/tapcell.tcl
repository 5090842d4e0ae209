# taps and end caps, rows cut close to the macros so that the channels keep their rows
set tap_master $::env(TAP_CELL_NAME)
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x 0.5 \
  -halo_width_y 0.5
