name,figure,value
evr,bench_cycles,15201
evr,bench_event_rate_meps,100
evr,bench_power_from_ns,10850
evr,bench_power_to_ns,130840
evr,cell_area_um2,709354
evr,core_area_um2,3.79792e+06
evr,die_area_um2,3.88459e+06
evr,excepted_endpoints,28998
evr,exceptions,14
evr,hold_slack_ns,0.100009
evr,max_delays_ns,8
evr,period_ns,8.695
evr,power_mw,132.972
evr,setup_slack_ns,0.159807
evr,synth_cells,35467
evr,timed_endpoints,49460
evr,wire_length_um,2.88189e+06
