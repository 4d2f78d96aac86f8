run,level,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,area_um2,cells
partition_pdn_channels,lpd_partition,pdn,,,,,not run,,
partition_place_scan_enable_before,lpd_partition,place,0.885,0.000,-0.156,0.100,not run,309274,19328
partition_place_scan_enable_after,lpd_partition,place,0.885,0.000,-0.156,0.100,not run,313429,19786
top_place_scan_chains_before,lpd_top,place,-0.494,-0.581,-0.410,0.099,not run,439168,26705
top_place_scan_chains_after,lpd_top,place,-0.097,-0.182,-0.339,0.099,not run,439322,26676
top_place_slew_margin_after,lpd_top,place,0.035,0.000,-0.339,0.099,not run,440266,26718
partition_place_slew_margin_after,lpd_partition,place,0.972,0.000,-0.136,0.100,not run,313126,19760
top_place_exact,lpd_top,place,0.051,0.000,-0.356,0.099,not run,440607,26745
partition_place_rtl_update,lpd_partition,place,0.829,0.000,-0.180,0.099,not run,304748,19191
top_place_rtl_update,lpd_top,place,0.290,0.000,-0.415,0.100,not run,380719,22903
partition_floorplan_depth6_proportional,lpd_partition,place,0.952,0.000,-0.186,0.100,not run,337908,21887
partition_floorplan_depth6,lpd_partition,place,0.974,0.000,-0.190,0.099,not run,338188,21861
place_read_registers_partition,lpd_partition,place,0.926,0.000,-0.198,0.099,not run,338090,21854
place_read_registers_top_before,lpd_top,place,0.414,0.000,-0.157,0.099,not run,381886,23019
place_read_registers_top,lpd_top,place,0.249,0.000,-0.168,0.100,not run,380892,22990
partition_cts,lpd_partition,cts,0.277,0.000,0.092,0.099,not run,358794,22927
partition_grt_pins_spread,lpd_partition,grt,,,,2597,not run,,
partition_place_pins_column,lpd_partition,place,0.958,0.000,-0.180,,not run,337654,21842
partition_cts_pins_column,lpd_partition,cts,0.199,0.000,0.098,,not run,355133,22722
partition_grt_stacks_before,lpd_partition,grt,,,,427,not run,,
partition_grt,lpd_partition,grt,-0.030,-0.030,0.022,0,not run,361541,23183
partition_route,lpd_partition,route,0.272,0.000,0.014,,0,361557,23186
partition_final,lpd_partition,final,0.372,0.000,0.047,,0,361993,23215
top_place_routed_views,lpd_top,place,0.376,0.000,-0.194,,not run,379741,22881
top_cts_tree_views,lpd_top,cts,-0.539,-0.722,0.100,,not run,409917,24481
top_cts,lpd_top,cts,-0.356,-0.366,0.099,,not run,411012,24526
partition_fitted_rc_place,lpd_partition,place,0.848,0.000,-0.187,,not run,341104,22224
partition_fitted_rc_cts,lpd_partition,cts,0.536,0.000,0.100,,not run,358353,23090
partition_fitted_rc_grt,lpd_partition,grt,0.235,0.000,0.091,0,not run,370314,24663
partition_fitted_rc_route,lpd_partition,route,-0.212,-0.212,-0.008,,0,370330,24666
partition_fitted_rc_final,lpd_partition,final,0.200,0.000,0.058,,0,370629,24686
top_fitted_rc_place,lpd_top,place,0.578,0.000,-0.182,,not run,417312,24656
top_fitted_rc_cts,lpd_top,cts,0.265,0.000,0.100,,not run,447052,26243
top_fitted_rc_grt,lpd_top,grt,0.429,0.000,0.101,0,not run,463911,28748
top_fitted_rc_route,lpd_top,route,-0.255,-0.260,0.021,,0,463944,28754
top_fitted_rc_final,lpd_top,final,-0.075,-0.075,0.058,,0,469385,29016
partition_band_clock_place,lpd_partition,place,0.711,0.000,-0.183,,not run,341401,22244
partition_band_clock_cts,lpd_partition,cts,0.442,0.000,0.092,,not run,363141,23412
partition_band_clock_grt,lpd_partition,grt,0.237,0.000,0.094,0,not run,374262,24936
partition_band_clock_route,lpd_partition,route,0.328,0.000,-0.020,,,374316,24946
partition_band_clock_final,lpd_partition,final,0.242,0.000,0.052,,,375492,25033
partition_fanout_split_cts,lpd_partition,cts,0.508,0.000,0.096,,not run,363653,23444
partition_fanout_split_grt,lpd_partition,grt,0.296,0.000,0.100,0,not run,374053,24930
partition_fanout_split_route,lpd_partition,route,0.350,0.000,-0.023,,6,374091,24937
partition_fanout_split_final,lpd_partition,final,0.487,0.000,0.050,,2,375216,25019
top_channel_rows_place,lpd_top,place,0.321,0.000,-0.576,,not run,430385,25340
top_channel_rows_cts,lpd_top,cts,-0.083,-0.083,0.097,,not run,460482,26968
top_channel_rows_grt,lpd_top,grt,0.035,0.000,-0.047,,not run,,29449
top_channel_rows_route,lpd_top,route,0.026,0.000,-0.086,,,477626,29458
partition_supply_short_final,lpd_partition,final,0.487,0.000,0.050,,2,375216,25019
top_second_pass_place,lpd_top,place,0.280,0.000,-0.625,,not run,430178,25419
top_second_pass_cts,lpd_top,cts,-0.385,-0.498,0.096,,not run,463247,27236
top_second_pass_grt,lpd_top,grt,0.007,0.000,0.099,0,not run,477795,29579
top_second_pass_route,lpd_top,route,-0.127,-0.127,-0.040,,0,477871,29593
top_second_pass_final,lpd_top,final,0.067,0.000,0.053,,0,484528,29955
partition_release_1_0_place,lpd_partition,place,0.711,0.000,-0.183,,not run,341401,22244
partition_release_1_0_cts,lpd_partition,cts,0.508,0.000,0.096,,not run,363653,23444
partition_release_1_0_grt,lpd_partition,grt,0.296,0.000,0.100,0,not run,374053,24930
partition_release_1_0_route,lpd_partition,route,0.350,0.000,-0.023,,6,374091,24937
partition_release_1_0_final,lpd_partition,final,0.487,0.000,0.050,,2,375216,25019
top_release_1_0_place,lpd_top,place,0.281,0.000,-0.625,,not run,430100,25415
top_release_1_0_cts,lpd_top,cts,-0.344,-0.419,0.100,,not run,462411,27187
top_release_1_0_grt,lpd_top,grt,0.124,0.000,0.101,0,not run,478726,29630
top_release_1_0_route,lpd_top,route,-0.056,-0.056,-0.026,,0,478753,29635
top_release_1_0_final,lpd_top,final,0.083,0.000,0.054,,0,485160,29954
partition_release_1_1_place,lpd_partition,place,0.711,0.000,-0.183,,not run,341401,22244
partition_release_1_1_cts,lpd_partition,cts,0.508,0.000,0.096,,not run,363653,23444
partition_release_1_1_grt,lpd_partition,grt,0.296,0.000,0.100,0,not run,374053,24930
partition_release_1_1_route,lpd_partition,route,0.350,0.000,-0.023,,6,374091,24937
partition_release_1_1_final,lpd_partition,final,0.487,0.000,0.050,,2,375216,25019
top_release_1_1_place,lpd_top,place,0.818,0.000,-0.629,,not run,428950,25381
top_release_1_1_cts,lpd_top,cts,0.530,0.000,0.100,,not run,461756,27179
top_release_1_1_grt,lpd_top,grt,0.165,0.000,0.100,0,not run,478671,29648
top_release_1_1_route,lpd_top,route,0.239,0.000,-0.104,,0,478748,29662
top_release_1_1_final,lpd_top,final,0.399,0.000,0.051,,0,483839,29886
top_correlation_b_grt,lpd_top,grt,0.405,0.000,0.097,0,not run,480112,29720
top_correlation_b_route,lpd_top,route,0.544,0.000,-0.026,,0,480134,29724
top_correlation_b_final,lpd_top,final,0.560,0.000,0.056,,0,486216,29992
top_correlation_c_cts,lpd_top,cts,0.513,0.000,-0.136,,not run,463111,27238
top_correlation_c_grt,lpd_top,grt,0.387,0.000,0.097,0,not run,477984,29580
top_correlation_c_route,lpd_top,route,0.579,0.000,-0.026,,0,478027,29588
top_correlation_c_final,lpd_top,final,0.650,0.000,0.051,,0,482883,29803
partition_lef_rc_nominal_grt,lpd_partition,grt,0.432,0.000,0.093,,not run,373414,24856
partition_lef_rc_nominal_final,lpd_partition,final,0.281,0.000,0.051,,,373650,24872
partition_lef_rc_slow_grt,lpd_partition,grt,0.363,0.000,0.101,0,not run,373754,24904
partition_lef_rc_slow_final,lpd_partition,final,0.386,0.000,0.052,,0,374287,24944
top_lef_rc_slow_grt,lpd_top,grt,0.203,0.000,0.100,0,not run,476521,29440
top_lef_rc_slow_final,lpd_top,final,0.148,0.000,0.055,,0,479243,29570
partition_release_1_3_grt,lpd_partition,grt,0.363,0.000,0.101,0,not run,373754,24904
partition_release_1_3_final,lpd_partition,final,0.383,0.000,0.055,,0,374273,24944
top_release_1_3_grt,lpd_top,grt,0.083,0.000,0.101,0,not run,476572,29435
top_release_1_3_final,lpd_top,final,0.231,0.000,0.062,,0,479883,29585
top_eco_trial3_round2_start,lpd_top,eco,-5.154,,,,,,
top_eco_trial4_round1,lpd_top,eco,-2.445,,,,,,
top_eco_trial4_round2_repair,lpd_top,eco,-0.533,,,,,,
top_eco_trial7_round1,lpd_top,eco,-0.453,,0.074,,0,,
top_eco_final,lpd_top,final,-0.302,-1.491,0.073,,0,489558,30443
top_eco_trial13_round1,lpd_top,eco,-0.422,,0.050,,0,,
top_eco_trial13_final,lpd_top,final,0.222,0.000,0.043,,0,488304,30377
top_eco_trial17_final,lpd_top,final,0.189,0.000,0.053,,0,489492,30377
top_release_1_4_eco_final,lpd_top,final,0.189,0.000,0.053,,0,489492,30377
partition_release_1_5_final,lpd_partition,final,0.383,0.000,0.055,,0,374273,24944
top_release_1_5_final,lpd_top,final,0.231,0.000,0.060,,0,479883,29585
top_release_1_5_eco_final,lpd_top,final,0.189,0.000,0.053,,0,489492,30377
partition_depth4_release_1_5_final,lpd_partition_depth4,final,0.812,0.000,0.052,,0,341622,22084
top_depth4_release_1_5_final,lpd_top_depth4,final,0.171,0.000,0.059,,0,474645,29520
partition_revision3_final,lpd_partition,final,0.383,0.000,0.055,,0,374273,24944
top_revision3_grt_band30,lpd_top,grt,,,,40,,,
top_revision3_grt,lpd_top,grt,0.220,0.000,0.101,0,,478967,29669
top_revision3_final,lpd_top,final,0.104,0.000,0.051,,0,483362,29955
partition_depth4_revision3_final,lpd_partition_depth4,final,0.812,0.000,0.052,,0,341622,22084
top_depth4_revision3_grt,lpd_top_depth4,grt,0.231,0.000,0.101,0,,470889,29311
top_depth4_revision3_final,lpd_top_depth4,final,0.102,0.000,0.064,,0,473751,29470
top_revision3_diodes_grt,lpd_top,grt,0.288,0.000,0.101,0,,478749,29657
top_revision3_diodes_final,lpd_top,final,0.051,0.000,0.054,,0,483431,29903
top_depth4_revision3_diodes_grt,lpd_top_depth4,grt,0.304,0.000,0.101,0,,470897,29313
top_depth4_revision3_diodes_final,lpd_top_depth4,final,0.205,0.000,0.062,,0,474426,29499
