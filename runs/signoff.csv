name,figure,value
tmo,bench_cycles,24163
tmo,bench_pixels_per_kcycle,1000
tmo,bench_power_end_ns,31679
tmo,bench_power_start_ns,9715
tmo,cell_area_um2,9952.53
tmo,core_area_um2,23400.7
tmo,die_area_um2,24745.3
tmo,excepted_endpoints,5190
tmo,exceptions,20
tmo,hold_slack_ns,0.002568
tmo,max_delays_ns,5.909
tmo,period_ns,0.909
tmo,power_mw,77.9549
tmo,setup_slack_ns,0.023926
tmo,synth_cells,48496
tmo,timed_endpoints,66501
tmo,wire_length_um,298724
tmo-1g2,bench_cycles,24163
tmo-1g2,bench_pixels_per_kcycle,1000
tmo-1g2,bench_power_end_ns,29843
tmo-1g2,bench_power_start_ns,9715
tmo-1g2,cell_area_um2,9931.63
tmo-1g2,core_area_um2,23400.7
tmo-1g2,die_area_um2,24745.3
tmo-1g2,excepted_endpoints,5190
tmo-1g2,exceptions,20
tmo-1g2,hold_slack_ns,0.000174
tmo-1g2,max_delays_ns,5.833
tmo-1g2,period_ns,0.833
tmo-1g2,power_mw,85.4541
tmo-1g2,setup_slack_ns,0.019776
tmo-1g2,synth_cells,48762
tmo-1g2,timed_endpoints,66501
tmo-1g2,wire_length_um,303760
tmo-compact,bench_cycles,24163
tmo-compact,bench_pixels_per_kcycle,1000
tmo-compact,bench_power_end_ns,31679
tmo-compact,bench_power_start_ns,9715
tmo-compact,cell_area_um2,9960.82
tmo-compact,core_area_um2,19455
tmo-compact,die_area_um2,20661.4
tmo-compact,excepted_endpoints,5190
tmo-compact,exceptions,20
tmo-compact,hold_slack_ns,0.01117
tmo-compact,max_delays_ns,5.909
tmo-compact,period_ns,0.909
tmo-compact,power_mw,77.8265
tmo-compact,setup_slack_ns,0.016025
tmo-compact,synth_cells,48326
tmo-compact,timed_endpoints,66501
tmo-compact,wire_length_um,288830
tmo-eco,bench_cycles,24163
tmo-eco,bench_pixels_per_kcycle,1000
tmo-eco,bench_power_end_ns,31679
tmo-eco,bench_power_start_ns,9715
tmo-eco,cell_area_um2,9952.53
tmo-eco,core_area_um2,23400.7
tmo-eco,die_area_um2,24745.3
tmo-eco,excepted_endpoints,5190
tmo-eco,exceptions,20
tmo-eco,hold_slack_ns,0.002568
tmo-eco,max_delays_ns,5.909
tmo-eco,period_ns,0.909
tmo-eco,power_mw,77.9549
tmo-eco,setup_slack_ns,0.023926
tmo-eco,synth_cells,48326
tmo-eco,timed_endpoints,66501
tmo-eco,wire_length_um,298724
tmo-lp,bench_cycles,24163
tmo-lp,bench_pixels_per_kcycle,1000
tmo-lp,bench_power_end_ns,31679
tmo-lp,bench_power_start_ns,9715
tmo-lp,cell_area_um2,9932.92
tmo-lp,core_area_um2,23400.7
tmo-lp,die_area_um2,24745.3
tmo-lp,excepted_endpoints,5190
tmo-lp,exceptions,20
tmo-lp,hold_slack_ns,0.003384
tmo-lp,max_delays_ns,5.909
tmo-lp,period_ns,0.909
tmo-lp,power_mw,61.3171
tmo-lp,setup_slack_ns,0.023835
tmo-lp,synth_cells,48356
tmo-lp,timed_endpoints,66415
tmo-lp,wire_length_um,312314
