name,figure,value
dassie_corr,bench_dumps_per_kcycle,1062.5
dassie_corr,cell_area_um2,7813.64
dassie_corr,core_area_um2,38569.6
dassie_corr,die_area_um2,38569.6
dassie_corr,excepted_endpoints,2414
dassie_corr,exceptions,26
dassie_corr,hold_slack_ns,0.00726
dassie_corr,max_delays_ns,40.941
dassie_corr,period_ns,0.941
dassie_corr,power_mw,79.692
dassie_corr,setup_slack_ns,0.06561
dassie_corr,synth_cells,44168
dassie_corr,timed_endpoints,79606
dassie_corr,wire_length_um,336508
dassie_corr_1200,bench_dumps_per_kcycle,1062.5
dassie_corr_1200,cell_area_um2,8011.59
dassie_corr_1200,core_area_um2,38569.6
dassie_corr_1200,die_area_um2,38569.6
dassie_corr_1200,excepted_endpoints,2444
dassie_corr_1200,exceptions,26
dassie_corr_1200,hold_slack_ns,0.006862
dassie_corr_1200,max_delays_ns,40.833
dassie_corr_1200,period_ns,0.833
dassie_corr_1200,power_mw,90.9667
dassie_corr_1200,setup_slack_ns,0.038246
dassie_corr_1200,synth_cells,44429
dassie_corr_1200,timed_endpoints,80006
dassie_corr_1200,wire_length_um,339772
dassie_corr_compact,bench_dumps_per_kcycle,1062.5
dassie_corr_compact,cell_area_um2,7907.83
dassie_corr_compact,core_area_um2,30127.6
dassie_corr_compact,die_area_um2,30127.6
dassie_corr_compact,excepted_endpoints,2476
dassie_corr_compact,exceptions,26
dassie_corr_compact,hold_slack_ns,0.007769
dassie_corr_compact,max_delays_ns,40.941
dassie_corr_compact,period_ns,0.941
dassie_corr_compact,power_mw,79.3294
dassie_corr_compact,setup_slack_ns,0.026343
dassie_corr_compact,synth_cells,44411
dassie_corr_compact,timed_endpoints,80070
dassie_corr_compact,wire_length_um,338207
dassie_corr_eco1,bench_dumps_per_kcycle,1062.5
dassie_corr_eco1,cell_area_um2,7857.93
dassie_corr_eco1,core_area_um2,38569.6
dassie_corr_eco1,die_area_um2,38569.6
dassie_corr_eco1,excepted_endpoints,2566
dassie_corr_eco1,exceptions,26
dassie_corr_eco1,hold_slack_ns,0.00726
dassie_corr_eco1,max_delays_ns,40.941
dassie_corr_eco1,period_ns,0.941
dassie_corr_eco1,power_mw,79.7535
dassie_corr_eco1,setup_slack_ns,0.065367
dassie_corr_eco1,synth_cells,44318
dassie_corr_eco1,timed_endpoints,79998
dassie_corr_eco1,wire_length_um,344422
dassie_corr_rev2,bench_dumps_per_kcycle,1062.5
dassie_corr_rev2,cell_area_um2,7919.62
dassie_corr_rev2,core_area_um2,38569.6
dassie_corr_rev2,die_area_um2,38569.6
dassie_corr_rev2,excepted_endpoints,2566
dassie_corr_rev2,exceptions,26
dassie_corr_rev2,hold_slack_ns,0.00726
dassie_corr_rev2,max_delays_ns,40.941
dassie_corr_rev2,period_ns,0.941
dassie_corr_rev2,power_mw,79.7568
dassie_corr_rev2,setup_slack_ns,0.063671
dassie_corr_rev2,synth_cells,44448
dassie_corr_rev2,timed_endpoints,79998
dassie_corr_rev2,wire_length_um,345489
dassie_corr_rev3,bench_dumps_per_kcycle,1062.5
dassie_corr_rev3,cell_area_um2,7956.5
dassie_corr_rev3,core_area_um2,38569.6
dassie_corr_rev3,die_area_um2,38569.6
dassie_corr_rev3,excepted_endpoints,2596
dassie_corr_rev3,exceptions,26
dassie_corr_rev3,hold_slack_ns,0.006765
dassie_corr_rev3,max_delays_ns,40.941
dassie_corr_rev3,period_ns,0.941
dassie_corr_rev3,power_mw,79.5007
dassie_corr_rev3,setup_slack_ns,0.03049
dassie_corr_rev3,synth_cells,44411
dassie_corr_rev3,timed_endpoints,80070
dassie_corr_rev3,wire_length_um,333576
dassie_corr_spares,bench_dumps_per_kcycle,1062.5
dassie_corr_spares,cell_area_um2,7919.62
dassie_corr_spares,core_area_um2,38569.6
dassie_corr_spares,die_area_um2,38569.6
dassie_corr_spares,excepted_endpoints,2566
dassie_corr_spares,exceptions,26
dassie_corr_spares,hold_slack_ns,0.00726
dassie_corr_spares,max_delays_ns,40.941
dassie_corr_spares,period_ns,0.941
dassie_corr_spares,power_mw,79.7546
dassie_corr_spares,setup_slack_ns,0.065368
dassie_corr_spares,synth_cells,44318
dassie_corr_spares,timed_endpoints,79998
dassie_corr_spares,wire_length_um,344734
