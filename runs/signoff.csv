name,figure,value
lpd_partition,bench_cycles,4751
lpd_partition,bench_events_per_cycle,1.9967
lpd_partition,bench_latency_cycles,11
lpd_partition,bench_photons_per_cycle,3.9967
lpd_partition,cell_area_um2,374273
lpd_partition,core_area_um2,1.45504e+06
lpd_partition,die_area_um2,1.49286e+06
lpd_partition,excepted_endpoints,810
lpd_partition,exceptions,6
lpd_partition,hold_slack_ns,0.054728
lpd_partition,max_delays_ns,31.8899
lpd_partition,period_ns,7.142
lpd_partition,power_mw,30.7294
lpd_partition,setup_slack_ns,0.382885
lpd_partition,synth_cells,17741
lpd_partition,timed_endpoints,12503
lpd_partition,wire_length_um,1.34303e+06
lpd_partition_depth4,bench_cycles,4751
lpd_partition_depth4,bench_events_per_cycle,1.9967
lpd_partition_depth4,bench_latency_cycles,11
lpd_partition_depth4,bench_photons_per_cycle,3.9967
lpd_partition_depth4,cell_area_um2,341622
lpd_partition_depth4,core_area_um2,1.21257e+06
lpd_partition_depth4,die_area_um2,1.24712e+06
lpd_partition_depth4,excepted_endpoints,810
lpd_partition_depth4,exceptions,6
lpd_partition_depth4,hold_slack_ns,0.051838
lpd_partition_depth4,max_delays_ns,31.5699
lpd_partition_depth4,period_ns,7.142
lpd_partition_depth4,power_mw,26.5082
lpd_partition_depth4,setup_slack_ns,0.812329
lpd_partition_depth4,synth_cells,15653
lpd_partition_depth4,timed_endpoints,11757
lpd_partition_depth4,wire_length_um,1.04297e+06
lpd_top,bench_cycles,4751
lpd_top,bench_events_per_cycle,1.9967
lpd_top,bench_latency_cycles,11
lpd_top,bench_photons_per_cycle,3.9967
lpd_top,cell_area_um2,483431
lpd_top,core_area_um2,8.49145e+06
lpd_top,die_area_um2,8.5857e+06
lpd_top,excepted_endpoints,3422
lpd_top,exceptions,10
lpd_top,hold_slack_ns,0.054165
lpd_top,max_delays_ns,76.1787
lpd_top,period_ns,7.142
lpd_top,power_mw,143.054
lpd_top,setup_slack_ns,0.050886
lpd_top,synth_cells,18844
lpd_top,timed_endpoints,17790
lpd_top,wire_length_um,2.84565e+06
lpd_top-eco,bench_cycles,4761
lpd_top-eco,bench_events_per_cycle,1.9967
lpd_top-eco,bench_latency_cycles,11
lpd_top-eco,bench_photons_per_cycle,3.9967
lpd_top-eco,cell_area_um2,489492
lpd_top-eco,core_area_um2,8.49145e+06
lpd_top-eco,die_area_um2,8.5857e+06
lpd_top-eco,excepted_endpoints,3424
lpd_top-eco,exceptions,10
lpd_top-eco,hold_slack_ns,0.052905
lpd_top-eco,max_delays_ns,76.6564
lpd_top-eco,period_ns,7.142
lpd_top-eco,power_mw,142.782
lpd_top-eco,setup_slack_ns,0.18881
lpd_top-eco,synth_cells,18812
lpd_top-eco,timed_endpoints,17791
lpd_top-eco,wire_length_um,3.07628e+06
lpd_top_depth4,bench_cycles,4751
lpd_top_depth4,bench_events_per_cycle,1.9967
lpd_top_depth4,bench_latency_cycles,11
lpd_top_depth4,bench_photons_per_cycle,3.9967
lpd_top_depth4,cell_area_um2,474426
lpd_top_depth4,core_area_um2,7.14078e+06
lpd_top_depth4,die_area_um2,7.22722e+06
lpd_top_depth4,excepted_endpoints,3422
lpd_top_depth4,exceptions,10
lpd_top_depth4,hold_slack_ns,0.061592
lpd_top_depth4,max_delays_ns,75.6133
lpd_top_depth4,period_ns,7.142
lpd_top_depth4,power_mw,126.126
lpd_top_depth4,setup_slack_ns,0.204718
lpd_top_depth4,synth_cells,18906
lpd_top_depth4,timed_endpoints,17840
lpd_top_depth4,wire_length_um,2.68111e+06
