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
corbina_ht_4096,bench_cycles,49182
corbina_ht_4096,bench_pixels_per_cycle,1.9988
corbina_ht_4096,bench_stream_end_ns,79407.8
corbina_ht_4096,bench_stream_start_ns,17930.3
corbina_ht_4096,cell_area_um2,5591.93
corbina_ht_4096,core_area_um2,54600.6
corbina_ht_4096,die_area_um2,55629.4
corbina_ht_4096,excepted_endpoints,8
corbina_ht_4096,exceptions,8
corbina_ht_4096,hold_slack_ns,0.022479
corbina_ht_4096,max_delays_ns,1.25
corbina_ht_4096,period_ns,1.25
corbina_ht_4096,power_mw,42.4293
corbina_ht_4096,setup_slack_ns,0.047448
corbina_ht_4096,synth_cells,28931
corbina_ht_4096,timed_endpoints,32286
corbina_ht_4096,wire_length_um,281164
corbina_ht_4096_metal,bench_cycles,49182
corbina_ht_4096_metal,bench_pixels_per_cycle,1.9988
corbina_ht_4096_metal,bench_stream_end_ns,79407.8
corbina_ht_4096_metal,bench_stream_start_ns,17930.3
corbina_ht_4096_metal,cell_area_um2,5595.32
corbina_ht_4096_metal,core_area_um2,54600.6
corbina_ht_4096_metal,die_area_um2,55629.4
corbina_ht_4096_metal,excepted_endpoints,55
corbina_ht_4096_metal,exceptions,10
corbina_ht_4096_metal,hold_slack_ns,0.022479
corbina_ht_4096_metal,max_delays_ns,1.25
corbina_ht_4096_metal,period_ns,1.25
corbina_ht_4096_metal,power_mw,42.4371
corbina_ht_4096_metal,setup_slack_ns,0.047448
corbina_ht_4096_metal,synth_cells,28316
corbina_ht_4096_metal,timed_endpoints,32286
corbina_ht_4096_metal,wire_length_um,282458
corbina_ht_900,bench_cycles,49182
corbina_ht_900,bench_pixels_per_cycle,1.9988
corbina_ht_900,bench_stream_end_ns,70641
corbina_ht_900,bench_stream_start_ns,15951
corbina_ht_900,cell_area_um2,6167.9
corbina_ht_900,core_area_um2,73565
corbina_ht_900,die_area_um2,74758
corbina_ht_900,excepted_endpoints,8
corbina_ht_900,exceptions,8
corbina_ht_900,hold_slack_ns,0.022863
corbina_ht_900,max_delays_ns,1.111
corbina_ht_900,period_ns,1.111
corbina_ht_900,power_mw,68.229
corbina_ht_900,setup_slack_ns,0.048264
corbina_ht_900,synth_cells,29964
corbina_ht_900,timed_endpoints,33580
corbina_ht_900,wire_length_um,321710
corbina_ht_900_metal,bench_cycles,49182
corbina_ht_900_metal,bench_pixels_per_cycle,1.9988
corbina_ht_900_metal,bench_stream_end_ns,70641.2
corbina_ht_900_metal,bench_stream_start_ns,15950.8
corbina_ht_900_metal,cell_area_um2,6213.14
corbina_ht_900_metal,core_area_um2,73564.8
corbina_ht_900_metal,die_area_um2,74758.1
corbina_ht_900_metal,excepted_endpoints,8
corbina_ht_900_metal,exceptions,8
corbina_ht_900_metal,hold_slack_ns,0.022863
corbina_ht_900_metal,max_delays_ns,1.111
corbina_ht_900_metal,period_ns,1.111
corbina_ht_900_metal,power_mw,68.2298
corbina_ht_900_metal,setup_slack_ns,0.048261
corbina_ht_900_metal,synth_cells,29752
corbina_ht_900_metal,timed_endpoints,33580
corbina_ht_900_metal,wire_length_um,322149
corbina_ht_900_r17,bench_cycles,49182
corbina_ht_900_r17,bench_pixels_per_cycle,1.9988
corbina_ht_900_r17,bench_stream_end_ns,70641.2
corbina_ht_900_r17,bench_stream_start_ns,15950.8
corbina_ht_900_r17,cell_area_um2,5741.25
corbina_ht_900_r17,core_area_um2,73564.8
corbina_ht_900_r17,die_area_um2,74758.1
corbina_ht_900_r17,excepted_endpoints,55
corbina_ht_900_r17,exceptions,10
corbina_ht_900_r17,hold_slack_ns,0.01908
corbina_ht_900_r17,logic_power_mw,13.8757
corbina_ht_900_r17,max_delays_ns,1.111
corbina_ht_900_r17,period_ns,1.111
corbina_ht_900_r17,power_mw,48.684
corbina_ht_900_r17,setup_slack_ns,0.052963
corbina_ht_900_r17,synth_cells,29502
corbina_ht_900_r17,timed_endpoints,33604
corbina_ht_900_r17,wire_length_um,334715
corbina_ht_900_spares,bench_cycles,49182
corbina_ht_900_spares,bench_pixels_per_cycle,1.9988
corbina_ht_900_spares,bench_stream_end_ns,70641.2
corbina_ht_900_spares,bench_stream_start_ns,15950.8
corbina_ht_900_spares,cell_area_um2,6213.14
corbina_ht_900_spares,core_area_um2,73564.8
corbina_ht_900_spares,die_area_um2,74758.1
corbina_ht_900_spares,excepted_endpoints,8
corbina_ht_900_spares,exceptions,8
corbina_ht_900_spares,hold_slack_ns,0.022863
corbina_ht_900_spares,max_delays_ns,1.111
corbina_ht_900_spares,period_ns,1.111
corbina_ht_900_spares,power_mw,68.2294
corbina_ht_900_spares,setup_slack_ns,0.048264
corbina_ht_900_spares,synth_cells,29964
corbina_ht_900_spares,timed_endpoints,33580
corbina_ht_900_spares,wire_length_um,321930
corbina_ht_compact,bench_cycles,49182
corbina_ht_compact,bench_pixels_per_cycle,1.9988
corbina_ht_compact,bench_stream_end_ns,79407.8
corbina_ht_compact,bench_stream_start_ns,17930.3
corbina_ht_compact,cell_area_um2,5670.89
corbina_ht_compact,core_area_um2,62983.3
corbina_ht_compact,die_area_um2,64087.8
corbina_ht_compact,excepted_endpoints,55
corbina_ht_compact,exceptions,10
corbina_ht_compact,hold_slack_ns,0.019533
corbina_ht_compact,logic_power_mw,11.8188
corbina_ht_compact,max_delays_ns,1.25
corbina_ht_compact,period_ns,1.25
corbina_ht_compact,power_mw,42.8637
corbina_ht_compact,setup_slack_ns,0.053479
corbina_ht_compact,synth_cells,28810
corbina_ht_compact,timed_endpoints,33606
corbina_ht_compact,wire_length_um,324303
corbina_ht_r11,bench_cycles,49182
corbina_ht_r11,bench_pixels_per_cycle,1.9988
corbina_ht_r11,bench_stream_end_ns,79407.8
corbina_ht_r11,bench_stream_start_ns,17930.3
corbina_ht_r11,cell_area_um2,6114.87
corbina_ht_r11,core_area_um2,73564.8
corbina_ht_r11,die_area_um2,74758.1
corbina_ht_r11,excepted_endpoints,8
corbina_ht_r11,exceptions,8
corbina_ht_r11,hold_slack_ns,0.02059
corbina_ht_r11,max_delays_ns,1.25
corbina_ht_r11,period_ns,1.25
corbina_ht_r11,power_mw,60.6679
corbina_ht_r11,setup_slack_ns,0.069853
corbina_ht_r11,synth_cells,29663
corbina_ht_r11,timed_endpoints,33580
corbina_ht_r11,wire_length_um,316186
corbina_ht_r14,bench_cycles,49182
corbina_ht_r14,bench_pixels_per_cycle,1.9988
corbina_ht_r14,bench_stream_end_ns,79407.8
corbina_ht_r14,bench_stream_start_ns,17930.3
corbina_ht_r14,cell_area_um2,5736.97
corbina_ht_r14,core_area_um2,73564.8
corbina_ht_r14,die_area_um2,74758.1
corbina_ht_r14,excepted_endpoints,8
corbina_ht_r14,exceptions,8
corbina_ht_r14,hold_slack_ns,0.022087
corbina_ht_r14,logic_power_mw,11.8766
corbina_ht_r14,max_delays_ns,1.25
corbina_ht_r14,period_ns,1.25
corbina_ht_r14,power_mw,42.9463
corbina_ht_r14,setup_slack_ns,0.074037
corbina_ht_r14,synth_cells,29452
corbina_ht_r14,timed_endpoints,33604
corbina_ht_r14,wire_length_um,332536
corbina_ht_r14_metal,bench_cycles,49182
corbina_ht_r14_metal,bench_pixels_per_cycle,1.9988
corbina_ht_r14_metal,bench_stream_end_ns,79407.8
corbina_ht_r14_metal,bench_stream_start_ns,17930.3
corbina_ht_r14_metal,cell_area_um2,5740.38
corbina_ht_r14_metal,core_area_um2,73564.8
corbina_ht_r14_metal,die_area_um2,74758.1
corbina_ht_r14_metal,excepted_endpoints,55
corbina_ht_r14_metal,exceptions,10
corbina_ht_r14_metal,hold_slack_ns,0.02259
corbina_ht_r14_metal,logic_power_mw,11.8869
corbina_ht_r14_metal,max_delays_ns,1.25
corbina_ht_r14_metal,period_ns,1.25
corbina_ht_r14_metal,power_mw,42.9571
corbina_ht_r14_metal,setup_slack_ns,0.07385
corbina_ht_r14_metal,synth_cells,29175
corbina_ht_r14_metal,timed_endpoints,33604
corbina_ht_r14_metal,wire_length_um,334469
