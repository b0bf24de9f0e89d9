name,figure,value
evr,bench_cycles,15203
evr,bench_event_rate_meps,100
evr,bench_power_from_ns,10860
evr,bench_power_to_ns,130850
evr,cell_area_um2,715422
evr,core_area_um2,3.79792e+06
evr,die_area_um2,3.88459e+06
evr,excepted_endpoints,28938
evr,exceptions,14
evr,hold_slack_ns,0.041165
evr,max_delays_ns,8
evr,period_ns,8.695
evr,power_mw,133.636
evr,setup_slack_ns,0.068693
evr,synth_cells,35421
evr,timed_endpoints,49460
evr,wire_length_um,2.93627e+06
