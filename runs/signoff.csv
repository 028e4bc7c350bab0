name,figure,value
txrs_lane,bench_cycles,8027
txrs_lane,bench_dac_samples_per_cycle,128
txrs_lane,bench_steady_from_ns,547
txrs_lane,bench_steady_to_ns,2766
txrs_lane,cell_area_um2,9974.85
txrs_lane,core_area_um2,14316.4
txrs_lane,die_area_um2,14900.8
txrs_lane,excepted_endpoints,0
txrs_lane,exceptions,2
txrs_lane,hold_slack_ns,0.009191
txrs_lane,period_ns,0.74074
txrs_lane,power_mw,76.2013
txrs_lane,setup_slack_ns,0.015586
txrs_lane,synth_cells,55597
txrs_lane,timed_endpoints,74853
txrs_lane,wire_length_um,361177
txrs_lane_g15,bench_cycles,8036
txrs_lane_g15,bench_dac_samples_per_cycle,128
txrs_lane_g15,bench_steady_from_ns,501
txrs_lane_g15,bench_steady_to_ns,2498
txrs_lane_g15,cell_area_um2,10421.7
txrs_lane_g15,core_area_um2,14316.4
txrs_lane_g15,die_area_um2,14900.8
txrs_lane_g15,excepted_endpoints,0
txrs_lane_g15,exceptions,2
txrs_lane_g15,hold_slack_ns,0.008597
txrs_lane_g15,period_ns,0.66667
txrs_lane_g15,power_mw,91.0114
txrs_lane_g15,setup_slack_ns,0.009462
txrs_lane_g15,synth_cells,55597
txrs_lane_g15,timed_endpoints,74853
txrs_lane_g15,wire_length_um,374054
txrs_top,bench_cycles,8027
txrs_top,bench_dac_samples_per_cycle,128
txrs_top,bench_steady_from_ns,547
txrs_top,bench_steady_to_ns,2766
txrs_top,cell_area_um2,5956.25
txrs_top,core_area_um2,90931.2
txrs_top,die_area_um2,92265.7
txrs_top,excepted_endpoints,27521
txrs_top,exceptions,42
txrs_top,hold_slack_ns,0.002222
txrs_top,max_delays_ns,8.18094
txrs_top,period_ns,0.74074
txrs_top,power_mw,519.414
txrs_top,setup_slack_ns,0.028564
txrs_top,synth_cells,21430
txrs_top,timed_endpoints,48045
txrs_top,wire_length_um,390951
txrs_top_eco1,bench_cycles,8027
txrs_top_eco1,bench_dac_samples_per_cycle,128
txrs_top_eco1,bench_steady_from_ns,547
txrs_top_eco1,bench_steady_to_ns,2766
txrs_top_eco1,cell_area_um2,5961.76
txrs_top_eco1,core_area_um2,90931.2
txrs_top_eco1,die_area_um2,92265.7
txrs_top_eco1,excepted_endpoints,27529
txrs_top_eco1,exceptions,42
txrs_top_eco1,hold_slack_ns,0.002222
txrs_top_eco1,max_delays_ns,8.18094
txrs_top_eco1,period_ns,0.74074
txrs_top_eco1,power_mw,519.435
txrs_top_eco1,setup_slack_ns,0.027231
txrs_top_eco1,synth_cells,20541
txrs_top_eco1,timed_endpoints,48049
txrs_top_eco1,wire_length_um,391897
txrs_top_eco2,bench_cycles,8027
txrs_top_eco2,bench_dac_samples_per_cycle,128
txrs_top_eco2,bench_steady_from_ns,547
txrs_top_eco2,bench_steady_to_ns,2766
txrs_top_eco2,cell_area_um2,5961.76
txrs_top_eco2,core_area_um2,90931.2
txrs_top_eco2,die_area_um2,92265.7
txrs_top_eco2,excepted_endpoints,27529
txrs_top_eco2,exceptions,42
txrs_top_eco2,hold_slack_ns,0.002222
txrs_top_eco2,max_delays_ns,8.18094
txrs_top_eco2,period_ns,0.74074
txrs_top_eco2,power_mw,519.435
txrs_top_eco2,setup_slack_ns,0.027231
txrs_top_eco2,synth_cells,21647
txrs_top_eco2,timed_endpoints,48049
txrs_top_eco2,wire_length_um,391902
txrs_top_eco3,bench_cycles,8027
txrs_top_eco3,bench_dac_samples_per_cycle,128
txrs_top_eco3,bench_steady_from_ns,547
txrs_top_eco3,bench_steady_to_ns,2766
txrs_top_eco3,cell_area_um2,6000.57
txrs_top_eco3,core_area_um2,90931.2
txrs_top_eco3,die_area_um2,92265.7
txrs_top_eco3,excepted_endpoints,27917
txrs_top_eco3,exceptions,42
txrs_top_eco3,hold_slack_ns,0.002315
txrs_top_eco3,max_delays_ns,8.18094
txrs_top_eco3,period_ns,0.74074
txrs_top_eco3,power_mw,519.613
txrs_top_eco3,setup_slack_ns,0.023968
txrs_top_eco3,synth_cells,20825
txrs_top_eco3,timed_endpoints,48299
txrs_top_eco3,wire_length_um,395440
txrs_top_g15,bench_cycles,8036
txrs_top_g15,bench_dac_samples_per_cycle,128
txrs_top_g15,bench_steady_from_ns,501
txrs_top_g15,bench_steady_to_ns,2498
txrs_top_g15,cell_area_um2,6111.15
txrs_top_g15,core_area_um2,90931.2
txrs_top_g15,die_area_um2,92265.7
txrs_top_g15,excepted_endpoints,27917
txrs_top_g15,exceptions,42
txrs_top_g15,hold_slack_ns,0.002901
txrs_top_g15,max_delays_ns,8.10687
txrs_top_g15,period_ns,0.66667
txrs_top_g15,power_mw,589.05
txrs_top_g15,setup_slack_ns,0.003343
txrs_top_g15,synth_cells,20825
txrs_top_g15,timed_endpoints,48299
txrs_top_g15,wire_length_um,398060
