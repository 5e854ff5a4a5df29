name,figure,value
bajada_cm,bench_floor0_request_to_broadcast_cycles,5
bajada_cm,bench_floor0_snoop_to_response_cycles,2
bajada_cm,bench_floor1_end_ns,17106.9
bajada_cm,bench_floor1_request_to_broadcast_cycles,5
bajada_cm,bench_floor1_requests_per_kcycle,509.2
bajada_cm,bench_floor1_snoop_to_response_cycles,2
bajada_cm,bench_floor1_snoops_per_kcycle,250.2
bajada_cm,bench_floor1_start_ns,13424.4
bajada_cm,bench_floor2_end_ns,21639.4
bajada_cm,bench_floor2_request_to_broadcast_cycles,5
bajada_cm,bench_floor2_requests_per_kcycle,485.1
bajada_cm,bench_floor2_snoop_to_response_cycles,2
bajada_cm,bench_floor2_snoops_per_kcycle,250
bajada_cm,bench_floor2_start_ns,17774.4
bajada_cm,bench_floor3_request_to_broadcast_cycles,5
bajada_cm,bench_floor3_snoop_to_response_cycles,2
bajada_cm,bench_idle_end_ns,2937.5
bajada_cm,bench_idle_requests_per_kcycle,0
bajada_cm,bench_idle_snoops_per_kcycle,250
bajada_cm,bench_idle_start_ns,437.5
bajada_cm,bench_quarter_end_ns,4741.88
bajada_cm,bench_quarter_requests_per_kcycle,131
bajada_cm,bench_quarter_snoops_per_kcycle,249.9
bajada_cm,bench_quarter_start_ns,2355.62
bajada_cm,bench_request_to_broadcast_cycles,5
bajada_cm,bench_requests_per_kcycle,523.6
bajada_cm,bench_snoop_to_response_cycles,2
bajada_cm,bench_train_drops,7
bajada_cm,bench_workload_end_ns,23411.9
bajada_cm,bench_workload_requests_per_kcycle,523.6
bajada_cm,bench_workload_snoops_per_kcycle,250.1
bajada_cm,bench_workload_start_ns,13624.4
bajada_cm,cell_area_um2,9173.93
bajada_cm,core_area_um2,30755.6
bajada_cm,die_area_um2,32332.6
bajada_cm,excepted_endpoints,9676
bajada_cm,exceptions,10
bajada_cm,hold_slack_ns,0.00382
bajada_cm,max_delays_ns,1.25
bajada_cm,period_ns,1.25
bajada_cm,power_mw,39.8948
bajada_cm,setup_slack_ns,0.019862
bajada_cm,synth_cells,55759
bajada_cm,timed_endpoints,41978
bajada_cm,wire_length_um,1.06985e+06
bajada_cm_rev12,bench_floor0_request_to_broadcast_cycles,5
bajada_cm_rev12,bench_floor0_snoop_to_response_cycles,2
bajada_cm_rev12,bench_floor1_end_ns,17106.9
bajada_cm_rev12,bench_floor1_request_to_broadcast_cycles,5
bajada_cm_rev12,bench_floor1_requests_per_kcycle,509.2
bajada_cm_rev12,bench_floor1_snoop_to_response_cycles,2
bajada_cm_rev12,bench_floor1_snoops_per_kcycle,250.2
bajada_cm_rev12,bench_floor1_start_ns,13424.4
bajada_cm_rev12,bench_floor2_end_ns,21639.4
bajada_cm_rev12,bench_floor2_request_to_broadcast_cycles,5
bajada_cm_rev12,bench_floor2_requests_per_kcycle,485.1
bajada_cm_rev12,bench_floor2_snoop_to_response_cycles,2
bajada_cm_rev12,bench_floor2_snoops_per_kcycle,250
bajada_cm_rev12,bench_floor2_start_ns,17774.4
bajada_cm_rev12,bench_floor3_request_to_broadcast_cycles,5
bajada_cm_rev12,bench_floor3_snoop_to_response_cycles,2
bajada_cm_rev12,bench_idle_end_ns,2937.5
bajada_cm_rev12,bench_idle_requests_per_kcycle,0
bajada_cm_rev12,bench_idle_snoops_per_kcycle,250
bajada_cm_rev12,bench_idle_start_ns,437.5
bajada_cm_rev12,bench_quarter_end_ns,4741.88
bajada_cm_rev12,bench_quarter_requests_per_kcycle,131
bajada_cm_rev12,bench_quarter_snoops_per_kcycle,249.9
bajada_cm_rev12,bench_quarter_start_ns,2355.62
bajada_cm_rev12,bench_request_to_broadcast_cycles,5
bajada_cm_rev12,bench_requests_per_kcycle,523.6
bajada_cm_rev12,bench_snoop_to_response_cycles,2
bajada_cm_rev12,bench_train_drops,7
bajada_cm_rev12,bench_workload_end_ns,23411.9
bajada_cm_rev12,bench_workload_requests_per_kcycle,523.6
bajada_cm_rev12,bench_workload_snoops_per_kcycle,250.1
bajada_cm_rev12,bench_workload_start_ns,13624.4
bajada_cm_rev12,cell_area_um2,9204.34
bajada_cm_rev12,core_area_um2,30755.6
bajada_cm_rev12,die_area_um2,32332.6
bajada_cm_rev12,excepted_endpoints,9674
bajada_cm_rev12,exceptions,10
bajada_cm_rev12,hold_slack_ns,0.006033
bajada_cm_rev12,max_delays_ns,1.25
bajada_cm_rev12,period_ns,1.25
bajada_cm_rev12,power_mw,39.8201
bajada_cm_rev12,setup_slack_ns,0.020639
bajada_cm_rev12,synth_cells,55052
bajada_cm_rev12,timed_endpoints,41973
bajada_cm_rev12,wire_length_um,1.05703e+06
