name,figure,value
llc_bank,bench_cycles_per_line_in,2
llc_bank,bench_cycles_per_line_out,2
llc_bank,bench_one_bank_cycles_per_line_in,2
llc_bank,bench_one_bank_cycles_per_line_out,2
llc_bank,bench_one_bank_late_reads,0
llc_bank,bench_random_bank_cycles_per_line_in,2
llc_bank,bench_random_bank_cycles_per_line_out,2
llc_bank,bench_random_bank_late_reads,0
llc_bank,bench_steady_from_ns,274.368
llc_bank,bench_steady_to_ns,3472.99
llc_bank,cell_area_um2,4363.56
llc_bank,core_area_um2,29663.8
llc_bank,die_area_um2,29886.7
llc_bank,excepted_endpoints,0
llc_bank,exceptions,2
llc_bank,hold_slack_ns,0.008865
llc_bank,period_ns,0.889
llc_bank,power_mw,83.0293
llc_bank,setup_slack_ns,0.012723
llc_bank,synth_cells,26051
llc_bank,timed_endpoints,19446
llc_bank,wire_length_um,396002
llc_data,bench_cycles_per_line_in,2
llc_data,bench_cycles_per_line_out,2
llc_data,bench_one_bank_cycles_per_line_in,2
llc_data,bench_one_bank_cycles_per_line_out,2
llc_data,bench_one_bank_late_reads,0
llc_data,bench_random_bank_cycles_per_line_in,2
llc_data,bench_random_bank_cycles_per_line_out,2
llc_data,bench_random_bank_late_reads,0
llc_data,bench_steady_from_ns,274.368
llc_data,bench_steady_to_ns,3472.99
llc_data,cell_area_um2,5262.74
llc_data,core_area_um2,168069
llc_data,die_area_um2,168513
llc_data,excepted_endpoints,476
llc_data,exceptions,18
llc_data,hold_slack_ns,0.005306
llc_data,max_delays_ns,0.889
llc_data,period_ns,0.889
llc_data,power_mw,379.381
llc_data,setup_slack_ns,0.011415
llc_data,synth_cells,24691
llc_data,timed_endpoints,32852
llc_data,wire_length_um,769521
llc_data_eco,bench_cycles_per_line_in,2
llc_data_eco,bench_cycles_per_line_out,2
llc_data_eco,bench_steady_from_ns,274.368
llc_data_eco,bench_steady_to_ns,3472.99
llc_data_eco,cell_area_um2,5296.55
llc_data_eco,core_area_um2,168069
llc_data_eco,die_area_um2,168513
llc_data_eco,excepted_endpoints,548
llc_data_eco,exceptions,18
llc_data_eco,hold_slack_ns,0.006612
llc_data_eco,max_delays_ns,0.889
llc_data_eco,period_ns,0.889
llc_data_eco,power_mw,377.975
llc_data_eco,setup_slack_ns,0.009474
llc_data_eco,synth_cells,24754
llc_data_eco,timed_endpoints,32952
llc_data_eco,wire_length_um,777719
