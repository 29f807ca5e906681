name,figure,value
hagfish_chr,bench_beats_per_cycle,7.3
hagfish_chr,bench_contention_latency,5
hagfish_chr,bench_contention_rival_latency,9
hagfish_chr,bench_cycles,13673
hagfish_chr,bench_head_beat_latency,5
hagfish_chr,bench_oldest_beat_latency,5
hagfish_chr,bench_pass_limit_latency,6
hagfish_chr,bench_pass_limit_rival_wait,12
hagfish_chr,bench_read_latency_w_held,5
hagfish_chr,bench_return_spread,6
hagfish_chr,bench_w_before_aw_latency,8
hagfish_chr,cell_area_um2,29663.1
hagfish_chr,core_area_um2,63625.7
hagfish_chr,die_area_um2,65954.3
hagfish_chr,excepted_endpoints,266
hagfish_chr,exceptions,21
hagfish_chr,hold_slack_ns,0.008291
hagfish_chr,max_delays_ns,0.937
hagfish_chr,period_ns,0.937
hagfish_chr,power_mw,199.62
hagfish_chr,setup_slack_ns,0.02052
hagfish_chr,synth_cells,140832
hagfish_chr,timed_endpoints,178791
hagfish_chr,wire_length_um,1.98669e+06
