name,figure,value
d2d_tx,bench_beats_per_cycle,1
d2d_tx,bench_ingress_latency_cycles,5
d2d_tx,bench_replay_latency_cycles,6
d2d_tx,bench_workload_end_ns,8170.7
d2d_tx,bench_workload_start_ns,890.7
d2d_tx,cell_area_um2,8920.53
d2d_tx,core_area_um2,40967.8
d2d_tx,die_area_um2,42742.8
d2d_tx,excepted_endpoints,460
d2d_tx,exceptions,18
d2d_tx,hold_slack_ns,0.008036
d2d_tx,max_delays_ns,0.909
d2d_tx,period_ns,0.909
d2d_tx,power_mw,106.553
d2d_tx,setup_slack_ns,0.006811
d2d_tx,synth_cells,43527
d2d_tx,timed_endpoints,55426
d2d_tx,wire_length_um,563873
