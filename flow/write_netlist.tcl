# netlist of a stage's database, without the well taps, which have no logic
read_db $::env(ODB_FILE)
write_verilog -remove_cells [get_lib_cells TAPCELL*] $::env(VERILOG_FILE)
