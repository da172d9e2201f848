name,figure,value
pse,bench_match_latency_cycles,7
pse,bench_msymbols_per_s,550.1
pse,bench_window_cycles,1024
pse,cell_area_um2,771407
pse,core_area_um2,2.98659e+06
pse,die_area_um2,3.04619e+06
pse,excepted_endpoints,16701
pse,exceptions,15
pse,hold_slack_ns,0.040256
pse,max_delays_ns,7.272
pse,multicycles,3
pse,period_ns,7.272
pse,power_mw,12.8672
pse,setup_slack_ns,0.115856
pse,synth_cells,33126
pse,timed_endpoints,32409
pse,wire_length_um,5.15338e+06
pse-eco,bench_match_latency_cycles,7
pse-eco,bench_msymbols_per_s,550.1
pse-eco,bench_window_cycles,1024
pse-eco,cell_area_um2,776389
pse-eco,core_area_um2,2.98659e+06
pse-eco,die_area_um2,3.04619e+06
pse-eco,excepted_endpoints,16701
pse-eco,exceptions,15
pse-eco,hold_slack_ns,0.040256
pse-eco,max_delays_ns,7.272
pse-eco,multicycles,3
pse-eco,period_ns,7.272
pse-eco,power_mw,12.8781
pse-eco,setup_slack_ns,0.115856
pse-eco,synth_cells,33126
pse-eco,timed_endpoints,32409
pse-eco,wire_length_um,5.22931e+06
