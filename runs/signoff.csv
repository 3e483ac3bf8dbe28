name,figure,value
rmc_top,bench_burst_beats_per_cycle,1
rmc_top,bench_cycles,18417
rmc_top,bench_dram_write_efficiency_pct,91.6
rmc_top,bench_ingress_rows_per_cycle,1
rmc_top,cell_area_um2,1.20659e+06
rmc_top,core_area_um2,5.54965e+06
rmc_top,die_area_um2,5.65436e+06
rmc_top,excepted_endpoints,2774
rmc_top,exceptions,14
rmc_top,hold_slack_ns,0.00571
rmc_top,max_delays_ns,28.999
rmc_top,period_ns,8.333
rmc_top,power_mw,146.733
rmc_top,setup_slack_ns,0.106162
rmc_top,synth_cells,24872
rmc_top,timed_endpoints,43142
rmc_top,wire_length_um,4.90794e+06
