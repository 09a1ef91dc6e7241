name,figure,value
btk,bench_latency_cycles,26
btk,bench_set_cycles,73
btk,bench_update_cycles,1050
btk,cell_area_um2,594856
btk,core_area_um2,4.38634e+06
btk,die_area_um2,4.49014e+06
btk,excepted_endpoints,872
btk,exceptions,15
btk,hold_slack_ns,0.04281
btk,max_delays_ns,12
btk,period_ns,12
btk,power_mw,105.346
btk,setup_slack_ns,-0.170772
btk,synth_cells,70699
btk,timed_endpoints,22234
btk,wire_length_um,3.4819e+06
