source $::env(RDEC_ROOT)/flow/setup.tcl
source $::env(RDEC_ROOT)/flow/mode_timing.tcl

open_stage $flow_build/5_grt_slow.odb -corners {FF}
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
estimate_parasitics -global_routing
read_mode_sdc func

# HOLD AT FF
# The buffers keep 25 ps of setup on late data paths derated towards their SS delay
# (mode_timing.tcl); a hold miss on a path with less setup than that is left to the report.
# The derate takes the median ratio of the SS and FF delays, so a path whose ratio is higher
# reads better here than at SS: on a trial with run 09's global-route database the worst
# derated slack was -65.5 ps against -110.3 ps at SS, hence the margin.
guard_setup_at_fast_corner $flow_build/grt_guard_paths.txt
puts [format "grt_fast: before repair %.0f ps hold" [worst_slack -min]]
repair_hold_scan_apart 20 10 -setup_margin 25 -max_utilization 70
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/grt_congestion_hold.rpt
check_placement -verbose
estimate_parasitics -global_routing

set report $flow_build/grt_fast_timing.txt
report_worst_slack -min > $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
puts [exec cat $report]

# Register inputs within 40 ps of setup at the derated delays, which the shift session leaves
# to this repair.
set critical [open $flow_build/grt_setup_critical.txt w]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 40] {
    set pin [get_property $path_end endpoint]
    if {![$pin is_top_level_port]} { puts $critical [get_full_name $pin] }
}
close $critical

write_db $flow_build/5_grt_fast.odb
