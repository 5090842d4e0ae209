# Release 1.4: the settings of release 1.3, with the reserved stripes at a full quarter of the
# M6 and M7 tracks over the die
include $(dir $(DESIGN_CONFIG))spares_config.mk

# One track lower than the bands of release 1.3, the 17th M7 band fits inside the die, and M6
# bands of 42 tracks give 420 of its 1,662 tracks. Each band keeps the tracks that it held.
export RESERVED_FIRST_TRACK = 59
export RESERVED_TRACKS_M6 = 42
export RESERVED_TRACKS_M7 = 40

# The M6 bands now end one track higher and the M7 bands one track lower, so the straps keep
# their places, and with them the M8 and M9 mesh and the supply pins of release 1.3.
export STRAP_MARGIN_M6 = 0.236
export STRAP_MARGIN_M7 = 0.364
