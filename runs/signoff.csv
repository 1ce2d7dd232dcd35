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
