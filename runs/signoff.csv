name,figure,value
lpd_partition,bench_cycles,4761
lpd_partition,bench_events_per_cycle,1.9967
lpd_partition,bench_latency_cycles,11
lpd_partition,bench_photons_per_cycle,3.9967
lpd_partition,cell_area_um2,375216
lpd_partition,core_area_um2,1.45504e+06
lpd_partition,die_area_um2,1.49286e+06
lpd_partition,excepted_endpoints,812
lpd_partition,exceptions,6
lpd_partition,hold_slack_ns,0.051471
lpd_partition,max_delays_ns,31.9538
lpd_partition,period_ns,7.142
lpd_partition,power_mw,30.7571
lpd_partition,setup_slack_ns,0.490085
lpd_partition,synth_cells,17741
lpd_partition,timed_endpoints,12504
lpd_partition,wire_length_um,1.36998e+06
lpd_top,bench_cycles,4761
lpd_top,bench_events_per_cycle,1.9967
lpd_top,bench_latency_cycles,11
lpd_top,bench_photons_per_cycle,3.9967
lpd_top,cell_area_um2,483839
lpd_top,core_area_um2,8.49145e+06
lpd_top,die_area_um2,8.5857e+06
lpd_top,excepted_endpoints,3422
lpd_top,exceptions,10
lpd_top,hold_slack_ns,0.051296
lpd_top,max_delays_ns,76.7727
lpd_top,period_ns,7.142
lpd_top,power_mw,143.626
lpd_top,setup_slack_ns,0.397129
lpd_top,synth_cells,18713
lpd_top,timed_endpoints,17790
lpd_top,wire_length_um,2.9165e+06
