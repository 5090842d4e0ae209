# The tree builder holds skew to -max_skew, an option that OpenROAD's builder lacks, so the
# flow's arguments are replaced here. Its own clustering and net repair are always on.
set ::env(CTS_ARGS) [list -max_skew $::env(CLOCK_SKEW_LIMIT)]
