name,figure,value
psch,bench_capped_tokens_per_tick_permille,1014
psch,bench_cycles,4497
psch,bench_fairness_error_permille,0
psch,bench_lone_source_line_permille,988
psch,bench_many_source_rate_permille,1000
psch,bench_one_source_rate_permille,476
psch,bench_paced_rate_permille,1021
psch,bench_pull_txd_latency_cycles,4
psch,bench_repull_latency_cycles,8
psch,bench_repull_one_source_rate_permille,979
psch,bench_stream_rate_permille,1000
psch,bench_three_source_rate_permille,960
psch,bench_two_source_rate_permille,951
psch,bench_workload_end_ns,5084
psch,bench_workload_start_ns,3584
psch,cell_area_um2,8121.73
psch,core_area_um2,24942.9
psch,die_area_um2,26354
psch,excepted_endpoints,40
psch,exceptions,14
psch,hold_slack_ns,0.005427
psch,max_delays_ns,1.25
psch,period_ns,1.25
psch,power_mw,60.2048
psch,setup_slack_ns,0.022266
psch,synth_cells,54711
psch,timed_endpoints,35482
psch,wire_length_um,425979
