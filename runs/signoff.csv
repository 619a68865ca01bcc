name,figure,value
pimc,bench_flagged_updates_per_s,314950
pimc,bench_rx_latency_cycles,8
pimc,bench_update_latency_cycles,66
pimc,bench_updates_per_s,345988
pimc,bench_weights,8
pimc,cell_area_um2,1.30298e+06
pimc,core_area_um2,5.35934e+06
pimc,die_area_um2,5.55425e+06
pimc,excepted_endpoints,0
pimc,exceptions,4
pimc,hold_slack_ns,0.041311
pimc,period_ns,12.7
pimc,power_mw,182.047
pimc,setup_slack_ns,0.362878
pimc,synth_cells,149905
pimc,timed_endpoints,54246
pimc,update_latency_per_weight_squared,1.03125
pimc,wire_length_um,6.15543e+06
pimc_a1,bench_flagged_updates_per_s,565598
pimc_a1,bench_rx_latency_cycles,8
pimc_a1,bench_update_latency_cycles,66
pimc_a1,bench_updates_per_s,340407
pimc_a1,bench_weights,8
pimc_a1,cell_area_um2,1.30298e+06
pimc_a1,core_area_um2,5.35934e+06
pimc_a1,die_area_um2,5.55425e+06
pimc_a1,excepted_endpoints,0
pimc_a1,exceptions,4
pimc_a1,hold_slack_ns,0.04157
pimc_a1,period_ns,12.7
pimc_a1,power_mw,182.036
pimc_a1,setup_slack_ns,0.359659
pimc_a1,synth_cells,150040
pimc_a1,timed_endpoints,54246
pimc_a1,update_latency_per_weight_squared,1.03125
pimc_a1,wire_length_um,6.16182e+06
