name,figure,value
rmc_top,bench_burst_beats_per_cycle,1
rmc_top,bench_cycles,18417
rmc_top,bench_dram_write_efficiency_pct,91.6
rmc_top,bench_ingress_rows_per_cycle,1
rmc_top,cell_area_um2,1.01016e+06
rmc_top,core_area_um2,5.54965e+06
rmc_top,die_area_um2,5.65436e+06
rmc_top,excepted_endpoints,2788
rmc_top,exceptions,14
rmc_top,hold_slack_ns,0.050921
rmc_top,max_delays_ns,28.999
rmc_top,period_ns,8.333
rmc_top,power_mw,114.458
rmc_top,setup_slack_ns,0.546746
rmc_top,synth_cells,26134
rmc_top,timed_endpoints,43328
rmc_top,wire_length_um,4.93086e+06
rmc_top_133,bench_burst_beats_per_cycle,1
rmc_top_133,bench_cycles,18445
rmc_top_133,bench_dram_write_efficiency_pct,91.7
rmc_top_133,bench_ingress_rows_per_cycle,1
rmc_top_133,cell_area_um2,1.01221e+06
rmc_top_133,core_area_um2,5.54965e+06
rmc_top_133,die_area_um2,5.65436e+06
rmc_top_133,excepted_endpoints,2787
rmc_top_133,exceptions,14
rmc_top_133,hold_slack_ns,0.041348
rmc_top_133,max_delays_ns,26.5
rmc_top_133,period_ns,7.5
rmc_top_133,power_mw,126.948
rmc_top_133,setup_slack_ns,0.116765
rmc_top_133,synth_cells,26134
rmc_top_133,timed_endpoints,43289
rmc_top_133,wire_length_um,4.88522e+06
rmc_top_eco,bench_burst_beats_per_cycle,1
rmc_top_eco,bench_cycles,18417
rmc_top_eco,bench_dram_write_efficiency_pct,91.6
rmc_top_eco,bench_ingress_rows_per_cycle,1
rmc_top_eco,cell_area_um2,1.00904e+06
rmc_top_eco,core_area_um2,5.54965e+06
rmc_top_eco,die_area_um2,5.65436e+06
rmc_top_eco,eco_cells_touched,314
rmc_top_eco,excepted_endpoints,2788
rmc_top_eco,exceptions,14
rmc_top_eco,hold_slack_ns,0.050425
rmc_top_eco,max_delays_ns,28.999
rmc_top_eco,period_ns,8.333
rmc_top_eco,power_mw,114.481
rmc_top_eco,setup_slack_ns,0.540897
rmc_top_eco,synth_cells,26030
rmc_top_eco,timed_endpoints,43338
rmc_top_eco,wire_length_um,4.94554e+06
