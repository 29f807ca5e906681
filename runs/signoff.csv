name,figure,value
hagfish_chr,bench_beats_per_cycle,6.88
hagfish_chr,bench_contention_latency,8
hagfish_chr,bench_cycles,13683
hagfish_chr,bench_head_beat_latency,5
hagfish_chr,bench_oldest_beat_latency,5
hagfish_chr,bench_read_latency_w_held,5
hagfish_chr,bench_w_before_aw_latency,8
hagfish_chr,cell_area_um2,28957.4
hagfish_chr,core_area_um2,63625.7
hagfish_chr,die_area_um2,65954.3
hagfish_chr,hold_slack_ns,0.012534
hagfish_chr,period_ns,0.937
hagfish_chr,power_mw,192.469
hagfish_chr,setup_slack_ns,0.047015
hagfish_chr,synth_cells,132626
hagfish_chr,wire_length_um,1.87117e+06
