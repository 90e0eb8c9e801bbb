name,figure,value
galaxite_ice,bench_ingress_mbyte_per_s,4349
galaxite_ice,bench_minimum_frames_per_us,38.6
galaxite_ice,cell_area_um2,12756.4
galaxite_ice,core_area_um2,48056.3
galaxite_ice,die_area_um2,50009.7
galaxite_ice,excepted_endpoints,1188
galaxite_ice,exceptions,18
galaxite_ice,hold_slack_ns,0.012805
galaxite_ice,max_delays_ns,10.909
galaxite_ice,period_ns,0.909
galaxite_ice,power_mw,91.6844
galaxite_ice,setup_slack_ns,0.014503
galaxite_ice,synth_cells,70746
galaxite_ice,timed_endpoints,74425
galaxite_ice,wire_length_um,725773
galaxite_ice_a1,bench_ingress_mbyte_per_s,4349
galaxite_ice_a1,bench_minimum_frames_per_us,38.6
galaxite_ice_a1,cell_area_um2,12756.4
galaxite_ice_a1,core_area_um2,48056.3
galaxite_ice_a1,die_area_um2,50009.7
galaxite_ice_a1,excepted_endpoints,1188
galaxite_ice_a1,exceptions,18
galaxite_ice_a1,hold_slack_ns,0.012805
galaxite_ice_a1,max_delays_ns,10.909
galaxite_ice_a1,period_ns,0.909
galaxite_ice_a1,power_mw,91.6026
galaxite_ice_a1,setup_slack_ns,0.014502
galaxite_ice_a1,synth_cells,70545
galaxite_ice_a1,timed_endpoints,74429
galaxite_ice_a1,wire_length_um,727016
galaxite_ice_b0,bench_ingress_mbyte_per_s,4349
galaxite_ice_b0,bench_minimum_frames_per_us,38.6
galaxite_ice_b0,cell_area_um2,12739
galaxite_ice_b0,core_area_um2,48056.3
galaxite_ice_b0,die_area_um2,50009.7
galaxite_ice_b0,excepted_endpoints,1188
galaxite_ice_b0,exceptions,18
galaxite_ice_b0,hold_slack_ns,0.008109
galaxite_ice_b0,max_delays_ns,10.909
galaxite_ice_b0,period_ns,0.909
galaxite_ice_b0,power_mw,91.1923
galaxite_ice_b0,setup_slack_ns,0.019327
galaxite_ice_b0,synth_cells,70933
galaxite_ice_b0,timed_endpoints,74445
galaxite_ice_b0,wire_length_um,719602
galaxite_ice_b1,bench_ingress_mbyte_per_s,4349
galaxite_ice_b1,bench_minimum_frames_per_us,38.6
galaxite_ice_b1,cell_area_um2,12739
galaxite_ice_b1,core_area_um2,48056.3
galaxite_ice_b1,die_area_um2,50009.7
galaxite_ice_b1,excepted_endpoints,1188
galaxite_ice_b1,exceptions,18
galaxite_ice_b1,hold_slack_ns,0.008109
galaxite_ice_b1,max_delays_ns,10.909
galaxite_ice_b1,period_ns,0.909
galaxite_ice_b1,power_mw,91.1101
galaxite_ice_b1,setup_slack_ns,0.011279
galaxite_ice_b1,synth_cells,70578
galaxite_ice_b1,timed_endpoints,74449
galaxite_ice_b1,wire_length_um,720465
