name,figure,value
tmo,bench_cycles,24163
tmo,bench_pixels_per_kcycle,1000
tmo,bench_power_end_ns,31679
tmo,bench_power_start_ns,9715
tmo,cell_area_um2,9956.64
tmo,core_area_um2,23400.7
tmo,die_area_um2,24745.3
tmo,excepted_endpoints,5112
tmo,exceptions,20
tmo,hold_slack_ns,0.003446
tmo,max_delays_ns,5.909
tmo,period_ns,0.909
tmo,power_mw,77.8951
tmo,setup_slack_ns,0.020404
tmo,synth_cells,48415
tmo,timed_endpoints,66501
tmo,wire_length_um,301117
tmo-1g2,bench_cycles,24163
tmo-1g2,bench_pixels_per_kcycle,1000
tmo-1g2,bench_power_end_ns,29843
tmo-1g2,bench_power_start_ns,9715
tmo-1g2,cell_area_um2,9969.29
tmo-1g2,core_area_um2,23400.7
tmo-1g2,die_area_um2,24745.3
tmo-1g2,excepted_endpoints,5110
tmo-1g2,exceptions,20
tmo-1g2,hold_slack_ns,0.000546
tmo-1g2,max_delays_ns,5.833
tmo-1g2,period_ns,0.833
tmo-1g2,power_mw,85.33
tmo-1g2,setup_slack_ns,0.020315
tmo-1g2,synth_cells,48647
tmo-1g2,timed_endpoints,66500
tmo-1g2,wire_length_um,315459
tmo-compact,bench_cycles,24163
tmo-compact,bench_pixels_per_kcycle,1000
tmo-compact,bench_power_end_ns,31679
tmo-compact,bench_power_start_ns,9715
tmo-compact,cell_area_um2,10019.5
tmo-compact,core_area_um2,19455
tmo-compact,die_area_um2,20661.4
tmo-compact,excepted_endpoints,5112
tmo-compact,exceptions,20
tmo-compact,hold_slack_ns,0.005399
tmo-compact,max_delays_ns,5.909
tmo-compact,period_ns,0.909
tmo-compact,power_mw,78.1097
tmo-compact,setup_slack_ns,0.042787
tmo-compact,synth_cells,48415
tmo-compact,timed_endpoints,66501
tmo-compact,wire_length_um,285960
tmo-lp,bench_cycles,24163
tmo-lp,bench_pixels_per_kcycle,1000
tmo-lp,bench_power_end_ns,31679
tmo-lp,bench_power_start_ns,9715
tmo-lp,cell_area_um2,9989.49
tmo-lp,core_area_um2,23400.7
tmo-lp,die_area_um2,24745.3
tmo-lp,excepted_endpoints,5112
tmo-lp,exceptions,20
tmo-lp,hold_slack_ns,0.003764
tmo-lp,max_delays_ns,5.909
tmo-lp,period_ns,0.909
tmo-lp,power_mw,61.2506
tmo-lp,setup_slack_ns,0.017386
tmo-lp,synth_cells,48397
tmo-lp,timed_endpoints,66415
tmo-lp,wire_length_um,306260
