name,figure,value
lpd_partition,bench_cycles,4761
lpd_partition,bench_events_per_cycle,1.9967
lpd_partition,bench_latency_cycles,11
lpd_partition,bench_photons_per_cycle,3.9967
lpd_partition,cell_area_um2,370597
lpd_partition,core_area_um2,1.41315e+06
lpd_partition,die_area_um2,1.45042e+06
lpd_partition,excepted_endpoints,812
lpd_partition,exceptions,6
lpd_partition,hold_slack_ns,0.045223
lpd_partition,max_delays_ns,31.3695
lpd_partition,period_ns,7.142
lpd_partition,power_mw,30.0687
lpd_partition,setup_slack_ns,0.190393
lpd_partition,synth_cells,17741
lpd_partition,timed_endpoints,12504
lpd_partition,wire_length_um,1.37338e+06
