name,figure,value
rdec,bench_dense_cycles,7931
rdec,bench_read_latency,3
rdec,bench_ts_unit_cycles_latency1,522
rdec,bench_ts_unit_cycles_latency16,522
rdec,bench_unit_cycles,384
rdec,bench_workload_end_ns,7251
rdec,cell_area_um2,11093
rdec,core_area_um2,40331.9
rdec,die_area_um2,41207.7
rdec,excepted_endpoints,8
rdec,exceptions,8
rdec,hold_slack_ns,0.000785
rdec,max_delays_ns,13.333
rdec,period_ns,1.111
rdec,power_mw,131.858
rdec,setup_slack_ns,0.002612
rdec,synth_cells,78791
rdec,timed_endpoints,43188
rdec,wire_length_um,620024
rdec-eco,bench_dense_cycles,7931
rdec-eco,bench_read_latency,3
rdec-eco,bench_unit_cycles,384
rdec-eco,bench_workload_end_ns,7251
rdec-eco,cell_area_um2,11320.6
rdec-eco,core_area_um2,40331.9
rdec-eco,die_area_um2,41207.7
rdec-eco,excepted_endpoints,8
rdec-eco,exceptions,8
rdec-eco,hold_slack_ns,0.00061
rdec-eco,max_delays_ns,13.333
rdec-eco,period_ns,1.111
rdec-eco,power_mw,132.198
rdec-eco,setup_slack_ns,0.000724
rdec-eco,synth_cells,80977
rdec-eco,timed_endpoints,43068
rdec-eco,wire_length_um,626023
