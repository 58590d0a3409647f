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
dassie_corr_1200,cell_area_um2,7973.57
dassie_corr_1200,core_area_um2,38569.6
dassie_corr_1200,die_area_um2,38569.6
dassie_corr_1200,excepted_endpoints,2630
dassie_corr_1200,exceptions,26
dassie_corr_1200,hold_slack_ns,0.005156
dassie_corr_1200,max_delays_ns,40.833
dassie_corr_1200,period_ns,0.833
dassie_corr_1200,power_mw,90.8944
dassie_corr_1200,setup_slack_ns,0.020062
dassie_corr_1200,synth_cells,44224
dassie_corr_1200,timed_endpoints,79998
dassie_corr_1200,wire_length_um,348834
dassie_corr_compact,bench_dumps_per_kcycle,1062.5
dassie_corr_compact,cell_area_um2,7906.37
dassie_corr_compact,core_area_um2,30127.6
dassie_corr_compact,die_area_um2,30127.6
dassie_corr_compact,excepted_endpoints,2474
dassie_corr_compact,exceptions,26
dassie_corr_compact,hold_slack_ns,0.005329
dassie_corr_compact,max_delays_ns,40.941
dassie_corr_compact,period_ns,0.941
dassie_corr_compact,power_mw,79.4772
dassie_corr_compact,setup_slack_ns,0.027942
dassie_corr_compact,synth_cells,44501
dassie_corr_compact,timed_endpoints,80062
dassie_corr_compact,wire_length_um,328079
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
dassie_corr_rev3,cell_area_um2,7894.28
dassie_corr_rev3,core_area_um2,38569.6
dassie_corr_rev3,die_area_um2,38569.6
dassie_corr_rev3,excepted_endpoints,2482
dassie_corr_rev3,exceptions,26
dassie_corr_rev3,hold_slack_ns,0.005164
dassie_corr_rev3,max_delays_ns,40.941
dassie_corr_rev3,period_ns,0.941
dassie_corr_rev3,power_mw,79.4635
dassie_corr_rev3,setup_slack_ns,0.032804
dassie_corr_rev3,synth_cells,44501
dassie_corr_rev3,timed_endpoints,80062
dassie_corr_rev3,wire_length_um,336538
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
