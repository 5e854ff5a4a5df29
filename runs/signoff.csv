name,figure,value
bajada_cm,bench_idle_end_ns,2937.5
bajada_cm,bench_idle_start_ns,437.5
bajada_cm,bench_quarter_end_ns,4973.12
bajada_cm,bench_quarter_start_ns,2473.12
bajada_cm,bench_request_to_broadcast_cycles,5
bajada_cm,bench_requests_per_kcycle,500
bajada_cm,bench_snoop_to_response_cycles,2
bajada_cm,bench_workload_end_ns,12815.6
bajada_cm,bench_workload_start_ns,2565.62
bajada_cm,cell_area_um2,9165.53
bajada_cm,core_area_um2,30755.6
bajada_cm,die_area_um2,32332.6
bajada_cm,excepted_endpoints,9654
bajada_cm,exceptions,10
bajada_cm,hold_slack_ns,-0.009752
bajada_cm,max_delays_ns,1.25
bajada_cm,period_ns,1.25
bajada_cm,power_mw,39.2003
bajada_cm,setup_slack_ns,-0.099037
bajada_cm,synth_cells,55172
bajada_cm,timed_endpoints,41962
bajada_cm,wire_length_um,912472
