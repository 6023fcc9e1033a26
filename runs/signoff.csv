name,figure,value
drill,bench_build_cycles,926
drill,bench_gram_cycles,51200
drill,bench_lane_cycles,56955
drill,bench_lanes,3
drill,bench_latency_max_cycles,12
drill,bench_latency_min_cycles,12
drill,bench_msps,983.23
drill,bench_update_cycles,63649
drill,cell_area_um2,14031.5
drill,core_area_um2,37623.4
drill,die_area_um2,39424.3
drill,excepted_endpoints,9294
drill,exceptions,26
drill,gram_cycles_at_four_lanes,38400
drill,hold_slack_ns,0.00265
drill,latency_spread_cycles,0
drill,max_delays_ns,12.975
drill,period_ns,0.941
drill,power_mw,61.628
drill,setup_slack_ns,0.00679
drill,synth_cells,106090
drill,timed_endpoints,47301
drill,update_cycles_at_four_lanes,49410.2
drill,wire_length_um,524802
fedaia_dpd,bench_build_cycles,926
fedaia_dpd,bench_gram_cycles,51200
fedaia_dpd,bench_lane_cycles,56955
fedaia_dpd,bench_lanes,3
fedaia_dpd,bench_latency_max_cycles,12
fedaia_dpd,bench_latency_min_cycles,12
fedaia_dpd,bench_msps,983.23
fedaia_dpd,bench_update_cycles,63649
fedaia_dpd,cell_area_um2,13919.8
fedaia_dpd,core_area_um2,37623.4
fedaia_dpd,die_area_um2,39424.3
fedaia_dpd,excepted_endpoints,8656
fedaia_dpd,exceptions,26
fedaia_dpd,gram_cycles_at_four_lanes,38400
fedaia_dpd,hold_slack_ns,0.001318
fedaia_dpd,latency_spread_cycles,0
fedaia_dpd,max_delays_ns,12.975
fedaia_dpd,period_ns,0.941
fedaia_dpd,power_mw,60.6729
fedaia_dpd,setup_slack_ns,0.01746
fedaia_dpd,synth_cells,106073
fedaia_dpd,timed_endpoints,47241
fedaia_dpd,update_cycles_at_four_lanes,49410.2
fedaia_dpd,wire_length_um,524107
