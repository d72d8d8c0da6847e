name,figure,value
corbina_ht,bench_cycles,49181
corbina_ht,bench_pixels_per_cycle,1.9988
corbina_ht,bench_stream_end_ns,79407.8
corbina_ht,bench_stream_start_ns,17931.6
corbina_ht,cell_area_um2,6111.06
corbina_ht,core_area_um2,73564.8
corbina_ht,die_area_um2,74758.1
corbina_ht,excepted_endpoints,8
corbina_ht,exceptions,8
corbina_ht,hold_slack_ns,0.020511
corbina_ht,max_delays_ns,1.25
corbina_ht,period_ns,1.25
corbina_ht,power_mw,60.6602
corbina_ht,setup_slack_ns,0.069853
corbina_ht,synth_cells,29366
corbina_ht,timed_endpoints,33572
corbina_ht,wire_length_um,315867
