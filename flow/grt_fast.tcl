source $::env(RDEC_ROOT)/flow/setup.tcl

read_db $flow_build/5_grt_slow.odb
read_corners {FF}
set_flow_rc
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $rdec_root/constraints/rdec_func.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# HOLD AT FF
# The slow corner is not loaded here, so the buffers added keep a setup margin of 20 ps at FF
# only; the sign-off run shows what they cost at SS.
estimate_parasitics -global_routing
puts [format "grt_fast: before repair %.0f ps hold" [worst_slack -min]]
repair_timing -hold -hold_margin 20 -setup_margin 20 -max_utilization 70
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/grt_congestion_hold.rpt
check_placement -verbose
estimate_parasitics -global_routing

set report $flow_build/grt_fast_timing.txt
report_worst_slack -min > $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
puts [exec cat $report]

write_db $flow_build/5_grt_fast.odb
