name,figure,value
tpf,bench_bytes_per_cycle,256
tpf,bench_cycles,3865
tpf,bench_fetch_latency_cycles,5
tpf,bench_node_latency_cycles,7
tpf,cell_area_um2,10736.5
tpf,core_area_um2,110261
tpf,die_area_um2,110303
tpf,excepted_endpoints,540
tpf,exceptions,15
tpf,hold_slack_ns,0.016269
tpf,max_delays_ns,1
tpf,period_ns,1
tpf,power_mw,185.787
tpf,setup_slack_ns,-0.020092
tpf,synth_cells,49086
tpf,timed_endpoints,82208
tpf,wire_length_um,1.66308e+06
tpf_bank,bench_bytes_per_cycle,256
tpf_bank,bench_cycles,3865
tpf_bank,bench_fetch_latency_cycles,5
tpf_bank,bench_node_latency_cycles,7
tpf_bank,cell_area_um2,2471.28
tpf_bank,core_area_um2,13919.8
tpf_bank,die_area_um2,14473.9
tpf_bank,excepted_endpoints,0
tpf_bank,exceptions,3
tpf_bank,hold_slack_ns,0.001814
tpf_bank,period_ns,1
tpf_bank,power_mw,32.0684
tpf_bank,setup_slack_ns,0.004624
tpf_bank,synth_cells,14658
tpf_bank,timed_endpoints,24903
tpf_bank,wire_length_um,140217
