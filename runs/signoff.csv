name,figure,value
btk,bench_latency_cycles,26
btk,bench_set_cycles,73
btk,bench_update_cycles,1050
btk,cell_area_um2,639832
btk,core_area_um2,4.38634e+06
btk,die_area_um2,4.49014e+06
btk,excepted_endpoints,868
btk,exceptions,15
btk,hold_slack_ns,0.04805
btk,max_delays_ns,12
btk,period_ns,12
btk,power_mw,102.717
btk,setup_slack_ns,0.082199
btk,synth_cells,70425
btk,timed_endpoints,22222
btk,wire_length_um,3.54315e+06
btk_revb,bench_latency_cycles,26
btk_revb,bench_set_cycles,73
btk_revb,bench_update_cycles,1050
btk_revb,cell_area_um2,639605
btk_revb,core_area_um2,4.38634e+06
btk_revb,die_area_um2,4.49014e+06
btk_revb,eco_cells,180
btk_revb,excepted_endpoints,868
btk_revb,exceptions,15
btk_revb,hold_slack_ns,0.048271
btk_revb,max_delays_ns,12
btk_revb,period_ns,12
btk_revb,power_mw,102.696
btk_revb,setup_slack_ns,0.082283
btk_revb,synth_cells,70425
btk_revb,timed_endpoints,22222
btk_revb,wire_length_um,3.53222e+06
