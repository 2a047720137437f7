name,figure,value
psch,bench_bank_hdr_ready_low_cycles,0
psch,bench_capped_tokens_per_tick_permille,1012
psch,bench_cycles,10272
psch,bench_fairness_error_permille,6
psch,bench_group_share_error_permille,1
psch,bench_group_turn_breaks,0
psch,bench_limits_lowered_burst_units,1076
psch,bench_limits_lowered_share_error_permille,0
psch,bench_limits_paced_rate_permille,1001
psch,bench_limits_share_error_permille,0
psch,bench_lone_source_line_permille,988
psch,bench_many_source_rate_permille,1000
psch,bench_one_bank_hdr_rate_permille,873
psch,bench_one_bank_hdr_ready_low_cycles,127
psch,bench_one_bank_token_rate_permille,1000
psch,bench_one_source_rate_permille,500
psch,bench_order_128_hdr_rate_permille,1000
psch,bench_order_128_hdr_ready_low_cycles,0
psch,bench_order_128_token_rate_permille,1000
psch,bench_order_256_hdr_rate_permille,1000
psch,bench_order_256_hdr_ready_low_cycles,0
psch,bench_order_256_token_rate_permille,1000
psch,bench_paced_rate_permille,1083
psch,bench_pull_txd_latency_cycles,4
psch,bench_repull_latency_cycles,8
psch,bench_repull_one_source_rate_permille,1000
psch,bench_round_change_gap_cycles,0
psch,bench_rounds_gap_permille,31
psch,bench_rounds_share_error_permille,1
psch,bench_short_token_reset_rate_permille,500
psch,bench_stream_rate_permille,1000
psch,bench_sustained_rate_permille,1000
psch,bench_sustained_token_gap_cycles,0
psch,bench_three_source_rate_permille,1000
psch,bench_token_reset_pulls_held,1038
psch,bench_token_reset_rate_permille,996
psch,bench_token_reset_resume_cycles,16
psch,bench_token_reset_tokens,100
psch,bench_token_reset_tokens_allowed,105
psch,bench_two_source_rate_permille,1000
psch,bench_two_source_round_rate_permille,1000
psch,bench_workload_end_ns,12094
psch,bench_workload_start_ns,8344
psch,bench_zero_length_gap_permille,198
psch,bench_zero_length_pulls_per_round,256
psch,cell_area_um2,9851.15
psch,core_area_um2,24942.9
psch,die_area_um2,26354
psch,excepted_endpoints,40
psch,exceptions,13
psch,hold_slack_ns,0.006732
psch,max_delays_ns,1.25
psch,period_ns,1.25
psch,power_mw,63.0876
psch,setup_slack_ns,0.001179
psch,synth_cells,69661
psch,timed_endpoints,51561
psch,wire_length_um,559502
