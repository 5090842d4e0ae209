name,figure,value
cqm,bench_completion_rate_pct,100
cqm,bench_grant_rate_pct,100
cqm,cell_area_um2,6005.21
cqm,core_area_um2,16227
cqm,die_area_um2,17378.9
cqm,excepted_endpoints,0
cqm,exceptions,1
cqm,hold_slack_ns,0.001933
cqm,period_ns,1.25
cqm,power_mw,65.019
cqm,setup_slack_ns,0.150475
cqm,synth_cells,37402
cqm,timed_endpoints,37394
cqm,wire_length_um,279962
