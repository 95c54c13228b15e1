name,figure,value
txsec,bench_cycles,25258
txsec,bench_gcmp256_gbps,20.57
txsec,bench_steady_end_ns,22402
txsec,bench_steady_start_ns,29
txsec,bench_tag_latency_back_to_back_cycles,352
txsec,bench_tag_latency_cycles,19
txsec,bench_workload_cycles_per_512_blocks,3584
txsec,cell_area_um2,7574.35
txsec,core_area_um2,33192
txsec,die_area_um2,34808.2
txsec,excepted_endpoints,20824
txsec,exceptions,19
txsec,hold_slack_ns,0.00888
txsec,max_delays_ns,5.8889
txsec,period_ns,0.8889
txsec,power_mw,50.9537
txsec,setup_slack_ns,0
txsec,synth_cells,46925
txsec,timed_endpoints,30636
txsec,wire_length_um,395789
