# 300 fF on the credit_ready input, whose slew only the port's driver sets. No repair inside
# the block can mend it, so the ECO must fail and write no layout.
set_load 300 [get_ports credit_ready]
