name,figure,value
cqm,bench_completion_rate_pct,100
cqm,bench_grant_rate_pct,100
cqm,cell_area_um2,6283.19
cqm,core_area_um2,16930.5
cqm,die_area_um2,18106.7
cqm,excepted_endpoints,0
cqm,exceptions,2
cqm,hold_slack_ns,0.004949
cqm,period_ns,1.25
cqm,power_mw,65.1979
cqm,setup_slack_ns,0.185352
cqm,synth_cells,39280
cqm,timed_endpoints,30266
cqm,wire_length_um,319253
cqm_1ghz,bench_completion_rate_pct,100
cqm_1ghz,bench_grant_rate_pct,100
cqm_1ghz,cell_area_um2,6322
cqm_1ghz,core_area_um2,16930.5
cqm_1ghz,die_area_um2,18106.7
cqm_1ghz,excepted_endpoints,0
cqm_1ghz,exceptions,2
cqm_1ghz,hold_slack_ns,0.008675
cqm_1ghz,period_ns,1
cqm_1ghz,power_mw,81.4337
cqm_1ghz,setup_slack_ns,0.015762
cqm_1ghz,synth_cells,39116
cqm_1ghz,timed_endpoints,30270
cqm_1ghz,wire_length_um,304222
cqm_1ghz_spares,bench_completion_rate_pct,100
cqm_1ghz_spares,bench_grant_rate_pct,100
cqm_1ghz_spares,cell_area_um2,6417.62
cqm_1ghz_spares,core_area_um2,16930.5
cqm_1ghz_spares,die_area_um2,18106.7
cqm_1ghz_spares,excepted_endpoints,0
cqm_1ghz_spares,exceptions,2
cqm_1ghz_spares,hold_slack_ns,0.008315
cqm_1ghz_spares,period_ns,1
cqm_1ghz_spares,power_mw,81.5469
cqm_1ghz_spares,setup_slack_ns,0.040738
cqm_1ghz_spares,synth_cells,39116
cqm_1ghz_spares,timed_endpoints,30498
cqm_1ghz_spares,wire_length_um,307769
cqm_bound,bench_completion_rate_pct,100
cqm_bound,bench_grant_rate_pct,100
cqm_bound,cell_area_um2,6513.05
cqm_bound,core_area_um2,16930.5
cqm_bound,die_area_um2,18106.7
cqm_bound,excepted_endpoints,0
cqm_bound,exceptions,2
cqm_bound,hold_slack_ns,0.007673
cqm_bound,period_ns,1
cqm_bound,power_mw,81.7884
cqm_bound,setup_slack_ns,0.037153
cqm_bound,synth_cells,40025
cqm_bound,timed_endpoints,30566
cqm_bound,wire_length_um,314558
cqm_rev2,bench_completion_rate_pct,100
cqm_rev2,bench_grant_rate_pct,100
cqm_rev2,cell_area_um2,6289.86
cqm_rev2,core_area_um2,16930.5
cqm_rev2,die_area_um2,18106.7
cqm_rev2,excepted_endpoints,0
cqm_rev2,exceptions,2
cqm_rev2,hold_slack_ns,0.004642
cqm_rev2,period_ns,1.25
cqm_rev2,power_mw,65.2114
cqm_rev2,setup_slack_ns,0.05351
cqm_rev2,synth_cells,39077
cqm_rev2,timed_endpoints,30270
cqm_rev2,wire_length_um,321170
cqm_rev3,bench_completion_rate_pct,100
cqm_rev3,bench_grant_rate_pct,100
cqm_rev3,cell_area_um2,6489.18
cqm_rev3,core_area_um2,16930.5
cqm_rev3,die_area_um2,18106.7
cqm_rev3,excepted_endpoints,0
cqm_rev3,exceptions,2
cqm_rev3,hold_slack_ns,0.008408
cqm_rev3,period_ns,1
cqm_rev3,power_mw,81.5628
cqm_rev3,setup_slack_ns,0.034369
cqm_rev3,synth_cells,39949
cqm_rev3,timed_endpoints,30538
cqm_rev3,wire_length_um,310188
