# south outputs loaded with 120 fF in place of 8, over the limit of their port buffers
set_load 120 [get_ports -filter "direction == output" {cpl_* credit_*}]
