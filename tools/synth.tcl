set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach pattern $::env(SYNTH_DONT_USE) {
    set_dont_use -quiet $pattern
}

# registers pair by name with the source, so the sign-off netlist checks can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs {core_rst_n cfg_rst_n}
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
link_design $::env(SYNTH_TOP)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out/stages

report_results
report_checks -path_count 20 -format end > $out/paths_end.txt
report_checks -path_count 5 > $out/paths.txt
report_worst_slack -max > $out/slack.txt
report_tns -max >> $out/slack.txt
report_cell_usage > $out/cell_usage.txt
stat > $out/counts.txt
write_netlist -flat $out/cqm.v
