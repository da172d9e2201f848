name,figure,value
pse,bench_match_latency_cycles,7
pse,bench_msymbols_per_s,550.1
pse,bench_window_cycles,1024
pse,cell_area_um2,787346
pse,core_area_um2,2.98659e+06
pse,die_area_um2,3.04619e+06
pse,excepted_endpoints,16706
pse,exceptions,15
pse,hold_slack_ns,0.099829
pse,max_delays_ns,7.272
pse,multicycles,3
pse,period_ns,7.272
pse,power_mw,12.6531
pse,setup_slack_ns,0.09399
pse,synth_cells,33126
pse,timed_endpoints,32418
pse,wire_length_um,5.24842e+06
pse-eco,bench_match_latency_cycles,7
pse-eco,bench_msymbols_per_s,550.1
pse-eco,bench_window_cycles,1024
pse-eco,cell_area_um2,792281
pse-eco,core_area_um2,2.98659e+06
pse-eco,die_area_um2,3.04619e+06
pse-eco,excepted_endpoints,16706
pse-eco,exceptions,15
pse-eco,hold_slack_ns,0.099829
pse-eco,max_delays_ns,7.272
pse-eco,multicycles,3
pse-eco,period_ns,7.272
pse-eco,power_mw,12.6635
pse-eco,setup_slack_ns,0.09399
pse-eco,synth_cells,33126
pse-eco,timed_endpoints,32418
pse-eco,wire_length_um,5.32463e+06
pse-eco-metal-fix,bench_match_latency_cycles,7
pse-eco-metal-fix,bench_msymbols_per_s,550.1
pse-eco-metal-fix,bench_window_cycles,1024
pse-eco-metal-fix,cell_area_um2,792281
pse-eco-metal-fix,core_area_um2,2.98659e+06
pse-eco-metal-fix,die_area_um2,3.04619e+06
pse-eco-metal-fix,excepted_endpoints,16706
pse-eco-metal-fix,exceptions,15
pse-eco-metal-fix,hold_slack_ns,0.099829
pse-eco-metal-fix,max_delays_ns,7.272
pse-eco-metal-fix,multicycles,3
pse-eco-metal-fix,period_ns,7.272
pse-eco-metal-fix,power_mw,12.6697
pse-eco-metal-fix,setup_slack_ns,0.062389
pse-eco-metal-fix,synth_cells,33000
pse-eco-metal-fix,timed_endpoints,32418
pse-eco-metal-fix,wire_length_um,5.34015e+06
pse-metal-fix,bench_match_latency_cycles,7
pse-metal-fix,bench_msymbols_per_s,550.1
pse-metal-fix,bench_window_cycles,1024
pse-metal-fix,cell_area_um2,787346
pse-metal-fix,core_area_um2,2.98659e+06
pse-metal-fix,die_area_um2,3.04619e+06
pse-metal-fix,excepted_endpoints,16706
pse-metal-fix,exceptions,15
pse-metal-fix,hold_slack_ns,0.099829
pse-metal-fix,max_delays_ns,7.272
pse-metal-fix,multicycles,3
pse-metal-fix,period_ns,7.272
pse-metal-fix,power_mw,12.6589
pse-metal-fix,setup_slack_ns,0.060032
pse-metal-fix,synth_cells,33000
pse-metal-fix,timed_endpoints,32418
pse-metal-fix,wire_length_um,5.2639e+06
