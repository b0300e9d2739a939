name,figure,value
lodos_fex,bench_window_cycles,14.45
lodos_fex,cell_area_um2,663054
lodos_fex,core_area_um2,1.67295e+06
lodos_fex,die_area_um2,1.73059e+06
lodos_fex,excepted_endpoints,3565
lodos_fex,exceptions,17
lodos_fex,hold_slack_ns,0.034438
lodos_fex,max_delays_ns,41.426
lodos_fex,period_ns,7.142
lodos_fex,power_mw,24.3964
lodos_fex,setup_slack_ns,0.578189
lodos_fex,synth_cells,26490
lodos_fex,timed_endpoints,30160
lodos_fex,wire_length_um,2.10813e+06
