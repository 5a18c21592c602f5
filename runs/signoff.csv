name,figure,value
txg_combine,bench_cycles,7056
txg_combine,bench_full_end_ns,5759.39
txg_combine,bench_full_start_ns,1521.52
txg_combine,bench_idle_end_ns,7876.1
txg_combine,bench_idle_start_ns,6542.6
txg_combine,bench_latency_cycles,24
txg_combine,bench_latency_queued_cycles,440
txg_combine,bench_stream_rate_pct,100
txg_combine,cell_area_um2,10478.6
txg_combine,core_area_um2,18112.8
txg_combine,die_area_um2,18699.7
txg_combine,excepted_endpoints,0
txg_combine,exceptions,3
txg_combine,hold_slack_ns,-0.000189
txg_combine,period_ns,0.889
txg_combine,power_mw,60.2613
txg_combine,setup_slack_ns,-0.073323
txg_combine,synth_cells,44537
txg_combine,timed_endpoints,58728
txg_combine,wire_length_um,736451
txg_slice,bench_cycles,7056
txg_slice,bench_full_end_ns,5759.39
txg_slice,bench_full_start_ns,1521.52
txg_slice,bench_idle_end_ns,7876.1
txg_slice,bench_idle_start_ns,6542.6
txg_slice,bench_latency_cycles,24
txg_slice,bench_latency_queued_cycles,440
txg_slice,bench_stream_rate_pct,100
txg_slice,cell_area_um2,2723.33
txg_slice,core_area_um2,9198.7
txg_slice,die_area_um2,9644.73
txg_slice,excepted_endpoints,0
txg_slice,exceptions,3
txg_slice,hold_slack_ns,0.011536
txg_slice,period_ns,0.889
txg_slice,power_mw,84.488
txg_slice,setup_slack_ns,0.011437
txg_slice,synth_cells,16909
txg_slice,timed_endpoints,12918
txg_slice,wire_length_um,197417
txg_top,bench_cycles,7056
txg_top,bench_full_end_ns,5759.39
txg_top,bench_full_start_ns,1521.52
txg_top,bench_idle_end_ns,7876.1
txg_top,bench_idle_start_ns,6542.6
txg_top,bench_latency_cycles,24
txg_top,bench_latency_queued_cycles,440
txg_top,bench_stream_rate_pct,100
txg_top,cell_area_um2,10329
txg_top,core_area_um2,83619.2
txg_top,die_area_um2,83775.5
txg_top,excepted_endpoints,306
txg_top,exceptions,17
txg_top,hold_slack_ns,-0.136513
txg_top,max_delays_ns,0.889
txg_top,period_ns,0.889
txg_top,power_mw,460.254
txg_top,setup_slack_ns,-0.802498
txg_top,synth_cells,43524
txg_top,timed_endpoints,72573
txg_top,wire_length_um,1.07668e+06
