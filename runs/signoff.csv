name,figure,value
ptc_host,bench_busy_hit_throughput_pct,100
ptc_host,bench_cycles,5494
ptc_host,bench_hit_latency_max_cycles,9
ptc_host,bench_hit_throughput_pct,100
ptc_host,bench_mixed_hit_latency_max_cycles,9
ptc_host,cell_area_um2,5805.48
ptc_host,core_area_um2,18478.7
ptc_host,die_area_um2,18692.9
ptc_host,excepted_endpoints,0
ptc_host,exceptions,1
ptc_host,hold_slack_ns,0.006408
ptc_host,period_ns,1.176
ptc_host,power_mw,39.4653
ptc_host,setup_slack_ns,0.001681
ptc_host,synth_cells,33475
ptc_host,timed_endpoints,29156
ptc_host,wire_length_um,333843
ptc_top,bench_busy_hit_throughput_pct,100
ptc_top,bench_cycles,5494
ptc_top,bench_hit_latency_max_cycles,9
ptc_top,bench_hit_throughput_pct,100
ptc_top,bench_mixed_hit_latency_max_cycles,9
ptc_top,cell_area_um2,7081.84
ptc_top,core_area_um2,127798
ptc_top,die_area_um2,129379
ptc_top,excepted_endpoints,8
ptc_top,exceptions,4
ptc_top,hold_slack_ns,0.003008
ptc_top,max_delays_ns,1.176
ptc_top,period_ns,1.176
ptc_top,power_mw,182.674
ptc_top,setup_slack_ns,0.014591
ptc_top,synth_cells,37502
ptc_top,timed_endpoints,40986
ptc_top,wire_length_um,488661
