name,figure,value
bpf_tile,bench_latency_cycles,8
bpf_tile,bench_packets_per_cycle,1
bpf_tile,cell_area_um2,5286.4
bpf_tile,core_area_um2,10298.4
bpf_tile,die_area_um2,10681.5
bpf_tile,excepted_endpoints,0
bpf_tile,exceptions,2
bpf_tile,hold_slack_ns,0.008114
bpf_tile,period_ns,0.941
bpf_tile,power_mw,35.6078
bpf_tile,setup_slack_ns,0.031398
bpf_tile,synth_cells,24510
bpf_tile,timed_endpoints,34632
bpf_tile,wire_length_um,239955
