name,figure,value
bpf_array,bench_latency_cycles,67
bpf_array,bench_packets_per_cycle,1
bpf_array,cell_area_um2,3673.94
bpf_array,core_area_um2,128217
bpf_array,die_area_um2,132157
bpf_array,excepted_endpoints,576
bpf_array,exceptions,8
bpf_array,hold_slack_ns,0.016754
bpf_array,max_delays_ns,10.941
bpf_array,period_ns,0.941
bpf_array,power_mw,295.206
bpf_array,setup_slack_ns,0.059894
bpf_array,synth_cells,5973
bpf_array,timed_endpoints,25408
bpf_array,wire_length_um,1.53688e+06
bpf_array-g1062,bench_latency_cycles,67
bpf_array-g1062,bench_packets_per_cycle,1
bpf_array-g1062,cell_area_um2,3426.27
bpf_array-g1062,core_area_um2,128217
bpf_array-g1062,die_area_um2,132157
bpf_array-g1062,excepted_endpoints,576
bpf_array-g1062,exceptions,8
bpf_array-g1062,hold_slack_ns,0.013624
bpf_array-g1062,max_delays_ns,10.941
bpf_array-g1062,period_ns,0.941
bpf_array-g1062,power_mw,290.829
bpf_array-g1062,setup_slack_ns,0.15319
bpf_array-g1062,synth_cells,5997
bpf_array-g1062,timed_endpoints,25408
bpf_array-g1062,wire_length_um,1.54331e+06
bpf_array-g1200,bench_latency_cycles,67
bpf_array-g1200,bench_packets_per_cycle,1
bpf_array-g1200,cell_area_um2,3426.27
bpf_array-g1200,core_area_um2,128217
bpf_array-g1200,die_area_um2,132157
bpf_array-g1200,excepted_endpoints,576
bpf_array-g1200,exceptions,8
bpf_array-g1200,hold_slack_ns,0.013624
bpf_array-g1200,max_delays_ns,10.833
bpf_array-g1200,period_ns,0.833
bpf_array-g1200,power_mw,327.996
bpf_array-g1200,setup_slack_ns,0.04519
bpf_array-g1200,synth_cells,5997
bpf_array-g1200,timed_endpoints,25408
bpf_array-g1200,wire_length_um,1.54331e+06
bpf_tile,bench_latency_cycles,8
bpf_tile,bench_packets_per_cycle,1
bpf_tile,cell_area_um2,5276.9
bpf_tile,core_area_um2,10298.4
bpf_tile,die_area_um2,10681.5
bpf_tile,excepted_endpoints,0
bpf_tile,exceptions,2
bpf_tile,hold_slack_ns,0.007704
bpf_tile,period_ns,0.941
bpf_tile,power_mw,35.7437
bpf_tile,setup_slack_ns,0.041034
bpf_tile,synth_cells,24510
bpf_tile,timed_endpoints,34632
bpf_tile,wire_length_um,238936
bpf_tile-g1062,bench_latency_cycles,8
bpf_tile-g1062,bench_packets_per_cycle,1
bpf_tile-g1062,cell_area_um2,5266.56
bpf_tile-g1062,core_area_um2,10298.4
bpf_tile-g1062,die_area_um2,10681.5
bpf_tile-g1062,excepted_endpoints,0
bpf_tile-g1062,exceptions,2
bpf_tile-g1062,hold_slack_ns,0.006753
bpf_tile-g1062,period_ns,0.941
bpf_tile-g1062,power_mw,35.2409
bpf_tile-g1062,setup_slack_ns,0.053682
bpf_tile-g1062,synth_cells,24549
bpf_tile-g1062,timed_endpoints,34632
bpf_tile-g1062,wire_length_um,241683
bpf_tile-g1200,bench_latency_cycles,8
bpf_tile-g1200,bench_packets_per_cycle,1
bpf_tile-g1200,cell_area_um2,5266.56
bpf_tile-g1200,core_area_um2,10298.4
bpf_tile-g1200,die_area_um2,10681.5
bpf_tile-g1200,excepted_endpoints,0
bpf_tile-g1200,exceptions,2
bpf_tile-g1200,hold_slack_ns,0.006753
bpf_tile-g1200,period_ns,0.833
bpf_tile-g1200,power_mw,39.8038
bpf_tile-g1200,setup_slack_ns,0.053682
bpf_tile-g1200,synth_cells,24549
bpf_tile-g1200,timed_endpoints,34632
bpf_tile-g1200,wire_length_um,241683
