name,figure,value
rdec,bench_dense_cycles,7931
rdec,bench_read_latency,3
rdec,bench_unit_cycles,384
rdec,bench_workload_end_ns,7251
rdec,cell_area_um2,11912.6
rdec,core_area_um2,40331.9
rdec,die_area_um2,41207.7
rdec,excepted_endpoints,8
rdec,exceptions,8
rdec,hold_slack_ns,0.004846
rdec,max_delays_ns,13.333
rdec,period_ns,1.111
rdec,power_mw,131.53
rdec,setup_slack_ns,-0.007888
rdec,synth_cells,81029
rdec,timed_endpoints,43060
rdec,wire_length_um,631679
