name,figure,value
cde,bench_capture_interval_max,2
cde,bench_cycles,26306
cde,bench_ifft_cycles_max,1109
cde,cell_area_um2,5037.62
cde,core_area_um2,32873.1
cde,die_area_um2,32873.1
cde,excepted_endpoints,392
cde,exceptions,7
cde,hold_slack_ns,0.006517
cde,max_delays_ns,1
cde,period_ns,1
cde,power_mw,58.5696
cde,setup_slack_ns,0.041778
cde,synth_cells,27648
cde,timed_endpoints,28806
cde,wire_length_um,341469
cde_1100,bench_capture_interval_max,2
cde_1100,bench_cycles,26433
cde_1100,bench_ifft_cycles_max,1109
cde_1100,cell_area_um2,5031.05
cde_1100,core_area_um2,32873.1
cde_1100,die_area_um2,32873.1
cde_1100,excepted_endpoints,392
cde_1100,exceptions,7
cde_1100,hold_slack_ns,0.007934
cde_1100,max_delays_ns,0.909
cde_1100,period_ns,0.909
cde_1100,power_mw,64.3911
cde_1100,setup_slack_ns,0.025018
cde_1100,synth_cells,27799
cde_1100,timed_endpoints,28880
cde_1100,wire_length_um,362219
cde_compact,bench_capture_interval_max,2
cde_compact,bench_cycles,26378
cde_compact,bench_ifft_cycles_max,1109
cde_compact,cell_area_um2,5049.58
cde_compact,core_area_um2,26250.4
cde_compact,die_area_um2,26250.4
cde_compact,excepted_endpoints,392
cde_compact,exceptions,7
cde_compact,hold_slack_ns,0.009501
cde_compact,max_delays_ns,1
cde_compact,period_ns,1
cde_compact,power_mw,44.0537
cde_compact,setup_slack_ns,0.056233
cde_compact,synth_cells,27469
cde_compact,timed_endpoints,29046
cde_compact,wire_length_um,380714
cde_eco1,bench_capture_interval_max,2
cde_eco1,bench_cycles,26378
cde_eco1,bench_ifft_cycles_max,1109
cde_eco1,cell_area_um2,5136.91
cde_eco1,core_area_um2,32873.1
cde_eco1,die_area_um2,32873.1
cde_eco1,excepted_endpoints,392
cde_eco1,exceptions,7
cde_eco1,hold_slack_ns,0.000906
cde_eco1,max_delays_ns,1
cde_eco1,period_ns,1
cde_eco1,power_mw,58.6563
cde_eco1,setup_slack_ns,0.029784
cde_eco1,synth_cells,28519
cde_eco1,timed_endpoints,28880
cde_eco1,wire_length_um,346960
cde_eco2,bench_capture_interval_max,2
cde_eco2,bench_cycles,26378
cde_eco2,bench_ifft_cycles_max,1109
cde_eco2,cell_area_um2,5078.52
cde_eco2,core_area_um2,32873.1
cde_eco2,die_area_um2,32873.1
cde_eco2,excepted_endpoints,392
cde_eco2,exceptions,7
cde_eco2,hold_slack_ns,0.004732
cde_eco2,max_delays_ns,1
cde_eco2,period_ns,1
cde_eco2,power_mw,44.1773
cde_eco2,setup_slack_ns,0.04206
cde_eco2,synth_cells,27509
cde_eco2,timed_endpoints,29040
cde_eco2,wire_length_um,357088
cde_lp,bench_capture_interval_max,2
cde_lp,bench_cycles,26378
cde_lp,bench_ifft_cycles_max,1109
cde_lp,cell_area_um2,5009.16
cde_lp,core_area_um2,32873.1
cde_lp,die_area_um2,32873.1
cde_lp,excepted_endpoints,392
cde_lp,exceptions,7
cde_lp,hold_slack_ns,0.009002
cde_lp,max_delays_ns,1
cde_lp,period_ns,1
cde_lp,power_mw,44.0123
cde_lp,setup_slack_ns,0.053561
cde_lp,synth_cells,27493
cde_lp,timed_endpoints,28894
cde_lp,wire_length_um,353026
cde_spare,bench_capture_interval_max,2
cde_spare,bench_cycles,26378
cde_spare,bench_ifft_cycles_max,1109
cde_spare,cell_area_um2,5078.52
cde_spare,core_area_um2,32873.1
cde_spare,die_area_um2,32873.1
cde_spare,excepted_endpoints,392
cde_spare,exceptions,7
cde_spare,hold_slack_ns,0.004152
cde_spare,max_delays_ns,1
cde_spare,period_ns,1
cde_spare,power_mw,44.1753
cde_spare,setup_slack_ns,0.04206
cde_spare,synth_cells,27493
cde_spare,timed_endpoints,29038
cde_spare,wire_length_um,356447
