name,figure,value
pimc,bench_rx_latency_cycles,8
pimc,bench_update_latency_cycles,66
pimc,bench_updates_per_s,345988
pimc,bench_weights,8
pimc,cell_area_um2,1.30352e+06
pimc,core_area_um2,5.35934e+06
pimc,die_area_um2,5.55425e+06
pimc,excepted_endpoints,0
pimc,exceptions,4
pimc,hold_slack_ns,0.008993
pimc,period_ns,12.7
pimc,power_mw,182.553
pimc,setup_slack_ns,0.296906
pimc,synth_cells,149743
pimc,timed_endpoints,54220
pimc,update_latency_per_weight_squared,1.03125
pimc,wire_length_um,6.16968e+06
pimc_a1,bench_rx_latency_cycles,8
pimc_a1,bench_update_latency_cycles,66
pimc_a1,bench_updates_per_s,345988
pimc_a1,bench_weights,8
pimc_a1,cell_area_um2,1.30352e+06
pimc_a1,core_area_um2,5.35934e+06
pimc_a1,die_area_um2,5.55425e+06
pimc_a1,excepted_endpoints,0
pimc_a1,exceptions,4
pimc_a1,hold_slack_ns,0.010151
pimc_a1,period_ns,12.7
pimc_a1,power_mw,182.379
pimc_a1,setup_slack_ns,0.298243
pimc_a1,synth_cells,149507
pimc_a1,timed_endpoints,54220
pimc_a1,update_latency_per_weight_squared,1.03125
pimc_a1,wire_length_um,6.17464e+06
