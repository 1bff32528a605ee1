name,figure,value
frejus_ftx,bench_idle_latency_alone_cycles,10
frejus_ftx,bench_idle_latency_beside_cycles,10
frejus_ftx,bench_idle_latency_both_cycles,12
frejus_ftx,bench_idle_latency_cycles,11
frejus_ftx,bench_rate_change_gap_half_cycles,23
frejus_ftx,bench_ready_fill_half_pct,100
frejus_ftx,bench_ready_fill_pct,100
frejus_ftx,bench_single_queue0_slots_per_cycle,3.5
frejus_ftx,bench_single_queue1_slots_per_cycle,3.5
frejus_ftx,bench_single_queue2_slots_per_cycle,2.03
frejus_ftx,bench_timeout_replay_cycles,2055
frejus_ftx,cell_area_um2,12438
frejus_ftx,core_area_um2,44606
frejus_ftx,die_area_um2,45799.1
frejus_ftx,excepted_endpoints,1252
frejus_ftx,exceptions,34
frejus_ftx,hold_slack_ns,0.011644
frejus_ftx,max_delays_ns,8.0221
frejus_ftx,period_ns,0.7407
frejus_ftx,power_mw,219.762
frejus_ftx,setup_slack_ns,0.009427
frejus_ftx,synth_cells,62526
frejus_ftx,timed_endpoints,70464
frejus_ftx,wire_length_um,1.20185e+06
