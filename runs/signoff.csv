name,figure,value
a2a_slice,bench_combine_lanes,8
a2a_slice,bench_combine_milli_beats_per_cycle,1000
a2a_slice,bench_cycles,12567
a2a_slice,bench_dispatch_milli_beats_per_cycle,4000
a2a_slice,bench_dispatch_random_milli_beats_per_cycle,3755
a2a_slice,bench_dispatch_shuffled_milli_beats_per_cycle,4000
a2a_slice,bench_passthrough_latency_cycles,2
a2a_slice,bench_read_latency_cycles,8
a2a_slice,bench_read_latency_spread_cycles,0
a2a_slice,bench_write_latency_cycles,7
a2a_slice,bench_write_latency_spread_cycles,0
a2a_slice,cell_area_um2,13544.5
a2a_slice,core_area_um2,30529.8
a2a_slice,die_area_um2,30606.3
a2a_slice,excepted_endpoints,0
a2a_slice,exceptions,2
a2a_slice,hold_slack_ns,0.010118
a2a_slice,period_ns,0.64
a2a_slice,power_mw,114.292
a2a_slice,setup_slack_ns,0.013892
a2a_slice,synth_cells,72582
a2a_slice,timed_endpoints,81494
a2a_slice,wire_length_um,655779
a2a_top,bench_combine_lanes,8
a2a_top,bench_combine_milli_beats_per_cycle,1000
a2a_top,bench_cycles,12567
a2a_top,bench_dispatch_milli_beats_per_cycle,4000
a2a_top,bench_dispatch_random_milli_beats_per_cycle,3755
a2a_top,bench_dispatch_shuffled_milli_beats_per_cycle,4000
a2a_top,bench_passthrough_latency_cycles,2
a2a_top,bench_read_latency_cycles,8
a2a_top,bench_read_latency_spread_cycles,0
a2a_top,bench_write_latency_cycles,7
a2a_top,bench_write_latency_spread_cycles,0
a2a_top,cell_area_um2,7987.87
a2a_top,combine_rate_margin,0
a2a_top,core_area_um2,167091
a2a_top,die_area_um2,169496
a2a_top,excepted_endpoints,8
a2a_top,exceptions,10
a2a_top,hold_slack_ns,0.00584
a2a_top,max_delays_ns,0.64
a2a_top,period_ns,0.64
a2a_top,power_mw,510.346
a2a_top,setup_slack_ns,0.007336
a2a_top,synth_cells,32197
a2a_top,timed_endpoints,56790
a2a_top,wire_length_um,945768
