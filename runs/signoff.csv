name,figure,value
pse,bench_match_latency_cycles,7
pse,bench_msymbols_per_s,550.1
pse,bench_window_cycles,1024
pse,cell_area_um2,771149
pse,core_area_um2,2.98659e+06
pse,die_area_um2,3.04619e+06
pse,excepted_endpoints,16719
pse,exceptions,15
pse,hold_slack_ns,0.104466
pse,max_delays_ns,7.272
pse,multicycles,3
pse,period_ns,7.272
pse,power_mw,12.7531
pse,setup_slack_ns,0.13158
pse,synth_cells,33279
pse,timed_endpoints,32442
pse,wire_length_um,4.95754e+06
pse-eco,bench_match_latency_cycles,7
pse-eco,bench_msymbols_per_s,550.1
pse-eco,bench_window_cycles,1024
pse-eco,cell_area_um2,776061
pse-eco,core_area_um2,2.98659e+06
pse-eco,die_area_um2,3.04619e+06
pse-eco,excepted_endpoints,16719
pse-eco,exceptions,15
pse-eco,hold_slack_ns,0.104505
pse-eco,max_delays_ns,7.272
pse-eco,multicycles,3
pse-eco,period_ns,7.272
pse-eco,power_mw,12.7635
pse-eco,setup_slack_ns,0.13158
pse-eco,synth_cells,33279
pse-eco,timed_endpoints,32442
pse-eco,wire_length_um,5.03373e+06
pse-eco-metal-fix,bench_match_latency_cycles,7
pse-eco-metal-fix,bench_msymbols_per_s,550.1
pse-eco-metal-fix,bench_window_cycles,1024
pse-eco-metal-fix,cell_area_um2,776061
pse-eco-metal-fix,core_area_um2,2.98659e+06
pse-eco-metal-fix,die_area_um2,3.04619e+06
pse-eco-metal-fix,excepted_endpoints,16719
pse-eco-metal-fix,exceptions,15
pse-eco-metal-fix,hold_slack_ns,0.104505
pse-eco-metal-fix,max_delays_ns,7.272
pse-eco-metal-fix,multicycles,3
pse-eco-metal-fix,period_ns,7.272
pse-eco-metal-fix,power_mw,12.7663
pse-eco-metal-fix,setup_slack_ns,0.13158
pse-eco-metal-fix,synth_cells,33575
pse-eco-metal-fix,timed_endpoints,32442
pse-eco-metal-fix,wire_length_um,5.05085e+06
pse-metal-fix,bench_match_latency_cycles,7
pse-metal-fix,bench_msymbols_per_s,550.1
pse-metal-fix,bench_window_cycles,1024
pse-metal-fix,cell_area_um2,771149
pse-metal-fix,core_area_um2,2.98659e+06
pse-metal-fix,die_area_um2,3.04619e+06
pse-metal-fix,excepted_endpoints,16719
pse-metal-fix,exceptions,15
pse-metal-fix,hold_slack_ns,0.104466
pse-metal-fix,max_delays_ns,7.272
pse-metal-fix,multicycles,3
pse-metal-fix,period_ns,7.272
pse-metal-fix,power_mw,12.7559
pse-metal-fix,setup_slack_ns,0.13158
pse-metal-fix,synth_cells,33575
pse-metal-fix,timed_endpoints,32442
pse-metal-fix,wire_length_um,4.97466e+06
