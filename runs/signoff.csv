name,figure,value
srt_slice,bench_latency_cycles,13
srt_slice,bench_throughput_pct,100
srt_slice,cell_area_um2,8212.07
srt_slice,core_area_um2,72074.8
srt_slice,die_area_um2,74557.3
srt_slice,excepted_endpoints,1960
srt_slice,exceptions,7
srt_slice,hold_slack_ns,0.000233
srt_slice,max_delays_ns,0.833
srt_slice,period_ns,0.833
srt_slice,power_mw,101.911
srt_slice,setup_slack_ns,0.009525
srt_slice,synth_cells,35289
srt_slice,timed_endpoints,56248
srt_slice,wire_length_um,910113
