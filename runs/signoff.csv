name,figure,value
rmc_top,bench_burst_beats_per_cycle,1
rmc_top,bench_cycles,18417
rmc_top,bench_dram_write_efficiency_pct,91.6
rmc_top,bench_ingress_rows_per_cycle,1
rmc_top,cell_area_um2,1.01477e+06
rmc_top,core_area_um2,5.54965e+06
rmc_top,die_area_um2,5.65436e+06
rmc_top,excepted_endpoints,2791
rmc_top,exceptions,14
rmc_top,hold_slack_ns,0.064797
rmc_top,max_delays_ns,28.999
rmc_top,period_ns,8.333
rmc_top,power_mw,115.129
rmc_top,setup_slack_ns,0.241571
rmc_top,synth_cells,26135
rmc_top,timed_endpoints,43316
rmc_top,wire_length_um,5.09204e+06
rmc_top_133,bench_burst_beats_per_cycle,1
rmc_top_133,bench_cycles,18445
rmc_top_133,bench_dram_write_efficiency_pct,91.7
rmc_top_133,bench_ingress_rows_per_cycle,1
rmc_top_133,cell_area_um2,1.02044e+06
rmc_top_133,core_area_um2,5.54965e+06
rmc_top_133,die_area_um2,5.65436e+06
rmc_top_133,excepted_endpoints,2788
rmc_top_133,exceptions,14
rmc_top_133,hold_slack_ns,0.05491
rmc_top_133,max_delays_ns,26.5
rmc_top_133,period_ns,7.5
rmc_top_133,power_mw,128.06
rmc_top_133,setup_slack_ns,0.186296
rmc_top_133,synth_cells,26135
rmc_top_133,timed_endpoints,43313
rmc_top_133,wire_length_um,5.07117e+06
rmc_top_eco,bench_burst_beats_per_cycle,1
rmc_top_eco,bench_cycles,18417
rmc_top_eco,bench_dram_write_efficiency_pct,91.6
rmc_top_eco,bench_ingress_rows_per_cycle,1
rmc_top_eco,cell_area_um2,1.01367e+06
rmc_top_eco,core_area_um2,5.54965e+06
rmc_top_eco,die_area_um2,5.65436e+06
rmc_top_eco,eco_cells_touched,322
rmc_top_eco,excepted_endpoints,2791
rmc_top_eco,exceptions,14
rmc_top_eco,hold_slack_ns,0.064797
rmc_top_eco,max_delays_ns,28.999
rmc_top_eco,period_ns,8.333
rmc_top_eco,power_mw,115.153
rmc_top_eco,setup_slack_ns,0.244128
rmc_top_eco,synth_cells,26044
rmc_top_eco,timed_endpoints,43326
rmc_top_eco,wire_length_um,5.10763e+06
