name,figure,value
bpf_tile,bench_latency_cycles,8
bpf_tile,bench_packets_per_cycle,1
bpf_tile,cell_area_um2,5148.77
bpf_tile,core_area_um2,9280.75
bpf_tile,die_area_um2,9644.67
bpf_tile,excepted_endpoints,0
bpf_tile,exceptions,2
bpf_tile,hold_slack_ns,0.005955
bpf_tile,period_ns,0.941
bpf_tile,power_mw,29.9673
bpf_tile,setup_slack_ns,0.032504
bpf_tile,synth_cells,24489
bpf_tile,timed_endpoints,34632
bpf_tile,wire_length_um,242680
