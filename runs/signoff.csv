name,figure,value
mdu_port_ew,bench_credit_return_cycles,5
mdu_port_ew,bench_credit_to_send_cycles,5
mdu_port_ew,bench_head_latency_cycles,6
mdu_port_ew,bench_port_flits_per_cycle,1
mdu_port_ew,bench_starvation_wait_cycles,42
mdu_port_ew,bench_vc0_flits_per_cycle,1
mdu_port_ew,bench_vc1_flits_per_cycle,1
mdu_port_ew,bench_vc2_flits_per_cycle,1
mdu_port_ew,bench_workload_end_ns,2056.2
mdu_port_ew,bench_workload_start_ns,724.2
mdu_port_ew,cell_area_um2,3951.65
mdu_port_ew,core_area_um2,8989.3
mdu_port_ew,die_area_um2,9235.12
mdu_port_ew,excepted_endpoints,0
mdu_port_ew,exceptions,6
mdu_port_ew,hold_slack_ns,0.007341
mdu_port_ew,period_ns,0.8888
mdu_port_ew,power_mw,67.3353
mdu_port_ew,setup_slack_ns,0.016188
mdu_port_ew,synth_cells,22278
mdu_port_ew,timed_endpoints,33288
mdu_port_ew,wire_length_um,263796
mdu_port_ns,bench_credit_return_cycles,5
mdu_port_ns,bench_credit_to_send_cycles,5
mdu_port_ns,bench_head_latency_cycles,6
mdu_port_ns,bench_port_flits_per_cycle,1
mdu_port_ns,bench_starvation_wait_cycles,42
mdu_port_ns,bench_vc0_flits_per_cycle,1
mdu_port_ns,bench_vc1_flits_per_cycle,1
mdu_port_ns,bench_vc2_flits_per_cycle,1
mdu_port_ns,bench_workload_end_ns,2056.2
mdu_port_ns,bench_workload_start_ns,724.2
mdu_port_ns,cell_area_um2,3983.77
mdu_port_ns,core_area_um2,8989.3
mdu_port_ns,die_area_um2,9235.12
mdu_port_ns,excepted_endpoints,0
mdu_port_ns,exceptions,6
mdu_port_ns,hold_slack_ns,0.010005
mdu_port_ns,period_ns,0.8888
mdu_port_ns,power_mw,67.4303
mdu_port_ns,setup_slack_ns,0.012612
mdu_port_ns,synth_cells,22278
mdu_port_ns,timed_endpoints,33288
mdu_port_ns,wire_length_um,264525
tonalite_mdu,bench_credit_return_cycles,5
tonalite_mdu,bench_credit_to_send_cycles,5
tonalite_mdu,bench_head_latency_cycles,6
tonalite_mdu,bench_port_flits_per_cycle,1
tonalite_mdu,bench_starvation_wait_cycles,42
tonalite_mdu,bench_vc0_flits_per_cycle,1
tonalite_mdu,bench_vc1_flits_per_cycle,1
tonalite_mdu,bench_vc2_flits_per_cycle,1
tonalite_mdu,bench_workload_end_ns,1901.7
tonalite_mdu,bench_workload_start_ns,569.7
tonalite_mdu,cell_area_um2,5753.62
tonalite_mdu,core_area_um2,57097.1
tonalite_mdu,die_area_um2,59180.3
tonalite_mdu,excepted_endpoints,264
tonalite_mdu,exceptions,12
tonalite_mdu,hold_slack_ns,-0.079244
tonalite_mdu,max_delays_ns,0.8888
tonalite_mdu,period_ns,0.8888
tonalite_mdu,power_mw,404.392
tonalite_mdu,setup_slack_ns,-0.187278
tonalite_mdu,synth_cells,34151
tonalite_mdu,timed_endpoints,58499
tonalite_mdu,wire_length_um,894764
