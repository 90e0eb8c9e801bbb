name,figure,value
galaxite_ice,bench_ingress_mbyte_per_s,4349
galaxite_ice,bench_minimum_frames_per_us,38.6
galaxite_ice,cell_area_um2,12656.6
galaxite_ice,core_area_um2,48056.3
galaxite_ice,die_area_um2,50009.7
galaxite_ice,excepted_endpoints,1188
galaxite_ice,exceptions,18
galaxite_ice,hold_slack_ns,0.007919
galaxite_ice,max_delays_ns,10.909
galaxite_ice,period_ns,0.909
galaxite_ice,power_mw,91.2261
galaxite_ice,setup_slack_ns,0.023878
galaxite_ice,synth_cells,70437
galaxite_ice,timed_endpoints,74425
galaxite_ice,wire_length_um,705770
galaxite_ice_a1,bench_ingress_mbyte_per_s,4349
galaxite_ice_a1,bench_minimum_frames_per_us,38.6
galaxite_ice_a1,cell_area_um2,12656.6
galaxite_ice_a1,core_area_um2,48056.3
galaxite_ice_a1,die_area_um2,50009.7
galaxite_ice_a1,excepted_endpoints,1188
galaxite_ice_a1,exceptions,18
galaxite_ice_a1,hold_slack_ns,0.007919
galaxite_ice_a1,max_delays_ns,10.909
galaxite_ice_a1,period_ns,0.909
galaxite_ice_a1,power_mw,91.1449
galaxite_ice_a1,setup_slack_ns,0.023878
galaxite_ice_a1,synth_cells,70623
galaxite_ice_a1,timed_endpoints,74429
galaxite_ice_a1,wire_length_um,706949
galaxite_ice_b0,bench_ingress_mbyte_per_s,4349
galaxite_ice_b0,bench_minimum_frames_per_us,38.6
galaxite_ice_b0,cell_area_um2,12663.5
galaxite_ice_b0,core_area_um2,48056.3
galaxite_ice_b0,die_area_um2,50009.7
galaxite_ice_b0,excepted_endpoints,1188
galaxite_ice_b0,exceptions,18
galaxite_ice_b0,hold_slack_ns,0.008027
galaxite_ice_b0,max_delays_ns,10.909
galaxite_ice_b0,period_ns,0.909
galaxite_ice_b0,power_mw,91.8305
galaxite_ice_b0,setup_slack_ns,0.018345
galaxite_ice_b0,synth_cells,70307
galaxite_ice_b0,timed_endpoints,74445
galaxite_ice_b0,wire_length_um,724454
galaxite_ice_b1,bench_ingress_mbyte_per_s,4349
galaxite_ice_b1,bench_minimum_frames_per_us,38.6
galaxite_ice_b1,cell_area_um2,12663.5
galaxite_ice_b1,core_area_um2,48056.3
galaxite_ice_b1,die_area_um2,50009.7
galaxite_ice_b1,excepted_endpoints,1188
galaxite_ice_b1,exceptions,18
galaxite_ice_b1,hold_slack_ns,0.008027
galaxite_ice_b1,max_delays_ns,10.909
galaxite_ice_b1,period_ns,0.909
galaxite_ice_b1,power_mw,91.7485
galaxite_ice_b1,setup_slack_ns,0.005051
galaxite_ice_b1,synth_cells,70421
galaxite_ice_b1,timed_endpoints,74449
galaxite_ice_b1,wire_length_um,725332
