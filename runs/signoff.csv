name,figure,value
rfi_flagger,bench_latency_cycles,11
rfi_flagger,bench_msamples_per_s,472.3
rfi_flagger,cell_area_um2,197617
rfi_flagger,core_area_um2,7.29251e+06
rfi_flagger,die_area_um2,7.45767e+06
rfi_flagger,excepted_endpoints,727
rfi_flagger,exceptions,10
rfi_flagger,hold_slack_ns,0.100455
rfi_flagger,max_delays_ns,8.47
rfi_flagger,period_ns,8.47
rfi_flagger,power_mw,64.7118
rfi_flagger,setup_slack_ns,0.43375
rfi_flagger,synth_cells,9514
rfi_flagger,timed_endpoints,8843
rfi_flagger,wire_length_um,1.04542e+06
rfi_flagger_eco1,bench_latency_cycles,11
rfi_flagger_eco1,bench_msamples_per_s,472.3
rfi_flagger_eco1,cell_area_um2,197617
rfi_flagger_eco1,core_area_um2,7.29251e+06
rfi_flagger_eco1,die_area_um2,7.45767e+06
rfi_flagger_eco1,excepted_endpoints,727
rfi_flagger_eco1,exceptions,10
rfi_flagger_eco1,hold_slack_ns,0.100455
rfi_flagger_eco1,max_delays_ns,8.47
rfi_flagger_eco1,period_ns,8.47
rfi_flagger_eco1,power_mw,64.7474
rfi_flagger_eco1,setup_slack_ns,0.43375
rfi_flagger_eco1,synth_cells,9514
rfi_flagger_eco1,timed_endpoints,8843
rfi_flagger_eco1,wire_length_um,1.04542e+06
rfi_flagger_eco2,bench_latency_cycles,11
rfi_flagger_eco2,bench_msamples_per_s,472.3
rfi_flagger_eco2,cell_area_um2,197497
rfi_flagger_eco2,core_area_um2,7.29251e+06
rfi_flagger_eco2,die_area_um2,7.45767e+06
rfi_flagger_eco2,excepted_endpoints,727
rfi_flagger_eco2,exceptions,10
rfi_flagger_eco2,hold_slack_ns,0.07008
rfi_flagger_eco2,max_delays_ns,8.47
rfi_flagger_eco2,period_ns,8.47
rfi_flagger_eco2,power_mw,64.5115
rfi_flagger_eco2,setup_slack_ns,0.250742
rfi_flagger_eco2,synth_cells,9458
rfi_flagger_eco2,timed_endpoints,8843
rfi_flagger_eco2,wire_length_um,1.03625e+06
rfi_lane,bench_latency_cycles,11
rfi_lane,bench_msamples_per_s,472.3
rfi_lane,cell_area_um2,209973
rfi_lane,core_area_um2,1.56398e+06
rfi_lane,die_area_um2,1.58536e+06
rfi_lane,excepted_endpoints,0
rfi_lane,exceptions,1
rfi_lane,hold_slack_ns,0.071264
rfi_lane,period_ns,8.47
rfi_lane,power_mw,12.6382
rfi_lane,setup_slack_ns,0.389464
rfi_lane,synth_cells,7768
rfi_lane,timed_endpoints,8753
rfi_lane,wire_length_um,794704
rfi_lane_eco1,bench_latency_cycles,11
rfi_lane_eco1,bench_msamples_per_s,472.3
rfi_lane_eco1,cell_area_um2,209973
rfi_lane_eco1,core_area_um2,1.56398e+06
rfi_lane_eco1,die_area_um2,1.58536e+06
rfi_lane_eco1,excepted_endpoints,0
rfi_lane_eco1,exceptions,1
rfi_lane_eco1,hold_slack_ns,0.071264
rfi_lane_eco1,period_ns,8.47
rfi_lane_eco1,power_mw,12.6469
rfi_lane_eco1,setup_slack_ns,0.38921
rfi_lane_eco1,synth_cells,7719
rfi_lane_eco1,timed_endpoints,8753
rfi_lane_eco1,wire_length_um,798494
