eco2t1 u_clocks.u_lane_mux.u_inv_a 318.924 2.43 R180 u_clocks.u_lane_mux.u_inv_b 317.196 2.16 MY
eco2t2 u_clocks.u_lane_mux.u_inv_a 319.518 2.16 MY u_clocks.u_lane_mux.u_inv_b 316.440 2.16 MY
eco2t3 u_clocks.u_lane_mux.u_inv_a 320.382 2.43 MX u_clocks.u_lane_mux.u_inv_b 315.576 1.62 MY
eco2t4 u_clocks.u_lane_mux.u_inv_a 317.196 2.16 MY u_clocks.u_lane_mux.u_inv_b 316.764 1.62 MY
eco2t5 u_clocks.u_lane_mux.u_inv_a 316.980 2.16 MY u_clocks.u_lane_mux.u_gate_b.u_icg 317.520 1.62 R0
eco2t6 u_clocks.u_lane_mux.u_inv_a 316.764 2.16 MY u_clocks.u_lane_mux.u_gate_b.u_icg 316.548 1.62 MY
eco2t7 u_clocks.u_lane_mux.u_inv_a 317.196 1.89 R180 u_clocks.u_lane_mux.u_gate_b.u_icg 317.520 1.62 R0
eco2t8 u_clocks.u_lane_mux.u_inv_a 316.980 1.89 R180 u_clocks.u_lane_mux.u_gate_b.u_icg 316.548 1.62 MY
eco2t9 u_clocks.u_lane_mux.u_inv_a 316.980 1.89 R180 u_clocks.u_lane_mux.u_gate_a.u_icg 319.464 2.43 MX u_clocks.u_lane_mux.u_gate_b.u_icg 317.520 1.62 R0
eco2t10 u_clocks.u_lane_mux.u_inv_a 316.980 1.89 R180 u_clocks.u_lane_mux.u_gate_a.u_icg 319.302 2.43 R180 u_clocks.u_lane_mux.u_gate_b.u_icg 317.520 1.62 R0
eco2t11 u_clocks.u_lane_mux.u_inv_a 316.764 1.89 R180 u_clocks.u_lane_mux.u_gate_b.u_icg 317.520 1.62 R0
eco2t12 u_clocks.u_lane_mux.u_inv_a 316.980 1.62 MY u_clocks.u_lane_mux.u_gate_b.u_icg 317.520 1.62 R0
eco2t13 u_clocks.u_lane_mux.u_inv_a 317.034 1.62 MY u_clocks.u_lane_mux.u_gate_b.u_icg 317.520 1.62 R0
eco2t14 u_clocks.u_lane_mux.u_inv_a 317.088 1.62 MY u_clocks.u_lane_mux.u_gate_b.u_icg 317.520 1.62 R0
eco2t15 u_clocks.u_lane_mux.u_inv_a 317.142 1.62 MY u_clocks.u_lane_mux.u_gate_b.u_icg 317.520 1.62 R0
eco2t16 u_clocks.u_lane_mux.u_inv_a 316.926 1.62 MY u_clocks.u_lane_mux.u_gate_b.u_icg 317.520 1.62 R0
eco2t17 u_clocks.u_lane_mux.u_inv_a 317.142 1.62 MY u_clocks.u_lane_mux.u_gate_a.u_icg 319.464 2.43 MX u_clocks.u_lane_mux.u_gate_b.u_icg 317.520 1.62 R0
eco2t18 u_clocks.u_lane_mux.u_inv_a 317.142 1.62 MY u_clocks.u_lane_mux.u_gate_a.u_icg 319.410 2.43 MX u_clocks.u_lane_mux.u_gate_b.u_icg 317.520 1.62 R0
eco2t19 u_clocks.u_lane_mux.u_inv_a 317.142 1.62 MY u_clocks.u_lane_mux.u_gate_a.u_icg 319.518 2.43 MX u_clocks.u_lane_mux.u_gate_b.u_icg 317.520 1.62 R0
eco2t20 u_clocks.u_lane_mux.u_inv_a 317.088 1.62 MY u_clocks.u_lane_mux.u_gate_a.u_icg 319.464 2.43 MX u_clocks.u_lane_mux.u_gate_b.u_icg 317.520 1.62 R0
