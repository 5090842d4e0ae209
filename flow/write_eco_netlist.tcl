# netlist of a routed database, every cell included, for the netlist comparison of an ECO
read_db $::env(ODB_FILE)
write_verilog $::env(VERILOG_FILE)
