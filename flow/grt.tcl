source $::env(RDEC_ROOT)/flow/setup.tcl
source $::env(RDEC_ROOT)/flow/mode_timing.tcl

open_stage $flow_build/5_scan.odb -corners {SS}
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -congestion_report_file $flow_build/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
read_mode_sdc func
puts [format "grt: after routing %.0f ps setup, %.0f ps hold" [worst_slack -max] [worst_slack -min]]

# REPAIR WITH ROUTED WIRES
# Setup and hold at SS; hold at FF follows in grt_fast.tcl, a session of its own.
# The margins cover the gap to the extracted wires: with none, run 08 ended 20 ps over the
# 320 ps slew limit at SS on six pins.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/grt_congestion_design.rpt
estimate_parasitics -global_routing
# Two passes without gate cloning. On the scan order of release 1.3 (run 24) one pass with cloning
# went from -51.5 ps through -87.7 ps, after 24 clones, to -39.9 ps; without cloning it ended at
# -26.2 ps, and a second pass took that to -20.3 ps (run 24's trials at 4 threads, which gave the
# same first pass as 8). Placement's order had ended one pass at -15.1 ps (run 21).
repair_timing -setup -setup_margin 5 -repair_tns 20 -max_iterations 400 -max_utilization 70 -skip_gate_cloning
repair_timing -setup -setup_margin 5 -repair_tns 20 -max_iterations 400 -max_utilization 70 -skip_gate_cloning
# The hold margins here and at FF cover the gap between the global route's estimate and the
# extracted wires, which left hold misses of up to 6 ps at SS, 7 ps at FF and, in shift mode,
# 15 ps at FF in run 08.
repair_hold_scan_apart 15 5 -max_utilization 70
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/grt_congestion_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing

# REPORTS
set report $flow_build/grt_timing.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set summary [open $flow_build/grt_summary.txt w]
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "worst_hold_slack_ps %.1f" [worst_slack -min]]
close $summary
puts [exec cat $flow_build/grt_summary.txt]

# The FF sessions guard setup with the delays of these paths (mode_timing.tcl).
write_guard_paths $flow_build/grt_guard_paths.txt

write_db $flow_build/5_grt_slow.odb
