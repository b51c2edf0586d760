source $::env(RDEC_ROOT)/flow/setup.tcl
source $::env(RDEC_ROOT)/flow/mode_timing.tcl

read_db $flow_build/5_cts.odb
read_corners {SS}
set_flow_rc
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

# USEFUL SKEW ON LEAVES
# In run 09 the failing setup endpoints at sign-off sat on 170 leaves of clk, and on most of
# them the paths that their registers start had 150 to 250 ps to spare (the entropy decoder's
# neighbour columns, 332 ps at SS against a mean of 385). Each leaf of the ungated tree
# (clkbuf_leaf_*_clk_regs) whose registers end paths more than 10 ps short gets one delay
# buffer ahead of it (BUFx12, about 21 ps at SS) when the paths that they start keep 40 ps
# after it and their inputs have 30 ps of hold at SS before it. The buffer costs about 9 ps of
# hold at FF, which the hold repair at FF restores where setup allows (grt_fast.tcl). The
# repair that follows sees the new arrivals. Every leaf with a register more than 10 ps short
# is listed in grt_skew.txt, delayed or not.
set skewed {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_clk_regs [$inst getName]]} continue
    set sinks [clock_sinks $inst]
    if {[llength $sinks] == 0} continue
    set setup_in [sink_slack $sinks setup_in]
    set setup_out [sink_slack $sinks setup_out]
    if {$setup_in >= -10.0} continue
    set hold_in [sink_slack $sinks hold_in]
    lappend skewed [list $inst $setup_in $setup_out $hold_in [expr {$setup_out > 61.0 && $hold_in > 30.0}]]
}
global_route -start_incremental
set table [open $flow_build/grt_skew.txt w]
puts $table [format "%-32s %8s %8s %8s %8s" leaf setup_in setup_out hold_in delayed]
set delayed 0
foreach entry $skewed {
    lassign $entry inst setup_in setup_out hold_in delay
    if {$delay} {
        delay_ahead $inst BUFx12_ASAP7_75t_L [$inst getName]_skew
        incr delayed
    }
    puts $table [format "%-32s %8.1f %8.1f %8.1f %8s" [$inst getName] $setup_in $setup_out $hold_in [expr {$delay ? "yes" : "no"}]]
}
close $table
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/grt_congestion_skew.rpt
estimate_parasitics -global_routing
puts [format "grt: %d of %d leaves delayed, %.0f ps setup, %.0f ps hold" $delayed [llength $skewed] [worst_slack -max] [worst_slack -min]]

# REPAIR WITH ROUTED WIRES
# Setup and hold at SS; hold at FF follows in grt_fast.tcl, a session of its own.
# The margins cover the gap to the extracted wires: with none, run 08 ended 20 ps over the
# 320 ps slew limit at SS on six pins.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/grt_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 20 -max_iterations 400 -max_utilization 70
# The hold margins here and at FF cover the gap between the global route's estimate and the
# extracted wires, which left hold misses of up to 6 ps at SS, 7 ps at FF and, in shift mode,
# 15 ps at FF in run 08.
repair_timing -hold -hold_margin 15 -max_utilization 70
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
