name,figure,value
pbm_bank,bench_credit_to_beat_cycles,7
pbm_bank,bench_egress_cells_per_cycle,1
pbm_bank,bench_ingress_cells_per_cycle,1
pbm_bank,bench_single_queue_cells_per_cycle,1
pbm_bank,cell_area_um2,2546.4
pbm_bank,core_area_um2,16788.9
pbm_bank,die_area_um2,17511.3
pbm_bank,excepted_endpoints,68
pbm_bank,exceptions,5
pbm_bank,hold_slack_ns,0.004651
pbm_bank,max_delays_ns,1
pbm_bank,period_ns,1.024
pbm_bank,power_mw,52.018
pbm_bank,setup_slack_ns,0.029121
pbm_bank,synth_cells,14808
pbm_bank,timed_endpoints,16420
pbm_bank,wire_length_um,198385
pbm_top,bench_credit_to_beat_cycles,7
pbm_top,bench_egress_cells_per_cycle,1
pbm_top,bench_ingress_cells_per_cycle,1
pbm_top,bench_single_queue_cells_per_cycle,1
pbm_top,cell_area_um2,13115.9
pbm_top,core_area_um2,244359
pbm_top,die_area_um2,246501
pbm_top,excepted_endpoints,600
pbm_top,exceptions,9
pbm_top,hold_slack_ns,0.007078
pbm_top,max_delays_ns,1
pbm_top,period_ns,1.024
pbm_top,power_mw,468.07
pbm_top,setup_slack_ns,-0.077978
pbm_top,synth_cells,49175
pbm_top,timed_endpoints,54116
pbm_top,wire_length_um,2.23038e+06
