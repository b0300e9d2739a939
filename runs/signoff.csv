name,figure,value
lodos_fex,bench_window_cycles,14.45
lodos_fex,cell_area_um2,639857
lodos_fex,core_area_um2,1.67295e+06
lodos_fex,die_area_um2,1.73059e+06
lodos_fex,excepted_endpoints,3458
lodos_fex,exceptions,16
lodos_fex,hold_slack_ns,0.085731
lodos_fex,max_delays_ns,21.426
lodos_fex,period_ns,7.142
lodos_fex,power_mw,23.3599
lodos_fex,setup_slack_ns,0.19654
lodos_fex,synth_cells,26592
lodos_fex,timed_endpoints,30165
lodos_fex,wire_length_um,2.04968e+06
lodos_fex_2.0,bench_window_cycles,14.45
lodos_fex_2.0,cell_area_um2,645959
lodos_fex_2.0,core_area_um2,1.41569e+06
lodos_fex_2.0,core_aspect,1.50009
lodos_fex_2.0,die_area_um2,1.46878e+06
lodos_fex_2.0,excepted_endpoints,3458
lodos_fex_2.0,exceptions,16
lodos_fex_2.0,hold_slack_ns,0.072895
lodos_fex_2.0,max_delays_ns,21.426
lodos_fex_2.0,period_ns,7.142
lodos_fex_2.0,power_mw,21.743
lodos_fex_2.0,setup_slack_ns,0.388885
lodos_fex_2.0,synth_cells,26680
lodos_fex_2.0,timed_endpoints,30165
lodos_fex_2.0,wire_length_um,2.10397e+06
lodos_fex_2.1,bench_window_cycles,14.45
lodos_fex_2.1,cell_area_um2,645959
lodos_fex_2.1,core_area_um2,1.41569e+06
lodos_fex_2.1,die_area_um2,1.46878e+06
lodos_fex_2.1,excepted_endpoints,3458
lodos_fex_2.1,exceptions,16
lodos_fex_2.1,hold_slack_ns,0.072888
lodos_fex_2.1,max_delays_ns,21.426
lodos_fex_2.1,period_ns,7.142
lodos_fex_2.1,power_mw,21.8196
lodos_fex_2.1,setup_slack_ns,0.388885
lodos_fex_2.1,synth_cells,26551
lodos_fex_2.1,timed_endpoints,30165
lodos_fex_2.1,wire_length_um,2.10492e+06
lodos_fex_3.0,bench_window_cycles,14.45
lodos_fex_3.0,cell_area_um2,668071
lodos_fex_3.0,core_area_um2,1.41569e+06
lodos_fex_3.0,core_aspect,1.50009
lodos_fex_3.0,die_area_um2,1.46878e+06
lodos_fex_3.0,excepted_endpoints,3458
lodos_fex_3.0,exceptions,16
lodos_fex_3.0,hold_slack_ns,0.076411
lodos_fex_3.0,max_delays_ns,18.75
lodos_fex_3.0,period_ns,6.25
lodos_fex_3.0,power_mw,25.6107
lodos_fex_3.0,setup_slack_ns,0.307089
lodos_fex_3.0,synth_cells,28650
lodos_fex_3.0,timed_endpoints,30509
lodos_fex_3.0,wire_length_um,2.1211e+06
lodos_fex_3.1,bench_window_cycles,14.45
lodos_fex_3.1,cell_area_um2,676758
lodos_fex_3.1,core_area_um2,1.41569e+06
lodos_fex_3.1,core_aspect,1.50009
lodos_fex_3.1,die_area_um2,1.46878e+06
lodos_fex_3.1,excepted_endpoints,3590
lodos_fex_3.1,exceptions,16
lodos_fex_3.1,hold_slack_ns,0.063281
lodos_fex_3.1,max_delays_ns,18.75
lodos_fex_3.1,period_ns,6.25
lodos_fex_3.1,power_mw,21.0258
lodos_fex_3.1,setup_slack_ns,0.123588
lodos_fex_3.1,synth_cells,28756
lodos_fex_3.1,timed_endpoints,30575
lodos_fex_3.1,wire_length_um,2.11439e+06
lodos_fex_4.0,bench_held_records,1026
lodos_fex_4.0,bench_window_cycles,14.45
lodos_fex_4.0,cell_area_um2,676559
lodos_fex_4.0,core_area_um2,1.41569e+06
lodos_fex_4.0,core_aspect,1.50009
lodos_fex_4.0,die_area_um2,1.46878e+06
lodos_fex_4.0,excepted_endpoints,3858
lodos_fex_4.0,exceptions,18
lodos_fex_4.0,hold_slack_ns,0.079309
lodos_fex_4.0,max_delays_ns,18.75
lodos_fex_4.0,multicycles,3
lodos_fex_4.0,period_ns,6.25
lodos_fex_4.0,power_mw,21.2876
lodos_fex_4.0,setup_slack_ns,0.133228
lodos_fex_4.0,synth_cells,28829
lodos_fex_4.0,timed_endpoints,30633
lodos_fex_4.0,wire_length_um,2.13056e+06
lodos_fex_eco,bench_window_cycles,14.45
lodos_fex_eco,cell_area_um2,639872
lodos_fex_eco,core_area_um2,1.67295e+06
lodos_fex_eco,die_area_um2,1.73059e+06
lodos_fex_eco,excepted_endpoints,3458
lodos_fex_eco,exceptions,16
lodos_fex_eco,hold_slack_ns,0.085731
lodos_fex_eco,max_delays_ns,21.426
lodos_fex_eco,period_ns,7.142
lodos_fex_eco,power_mw,23.3599
lodos_fex_eco,setup_slack_ns,0.19654
lodos_fex_eco,synth_cells,26680
lodos_fex_eco,timed_endpoints,30165
lodos_fex_eco,wire_length_um,2.04973e+06
