source $::env(RDEC_ROOT)/flow/setup.tcl
source $::env(RDEC_ROOT)/flow/clock_slew.tcl

open_stage $flow_build/5_cts_repeated.odb -corners {SS}
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $rdec_root/constraints/rdec_func.sdc
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# CLOCK SLEW
# The repeater session before this one read every clock net fresh from its database; this
# session reads them fresh again, after the repeaters, and stops on a clock pin over 250 ps.
set over [clock_nets_over $clock_slew_limit]
if {[llength $over]} {
    error "cts_repair: clock nets over [format %.0f $clock_slew_limit] ps at SS: [join [lmap net $over {$net getName}] { }]"
}
puts "cts_repair: no clock pin over [format %.0f $clock_slew_limit] ps at SS"


# SETUP AND HOLD REPAIR
# Setup and hold are repaired at SS here, and hold at FF after global routing. Setup repair
# stops after 400 iterations, since beyond that it only traded the worst paths among
# themselves on this design.
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 20 -max_iterations 400 -max_utilization 70
repair_timing -hold -hold_margin 5 -max_utilization 70
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set report $flow_build/cts_timing.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report

set summary [open $flow_build/cts_summary.txt w]
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "worst_hold_slack_ps %.1f" [worst_slack -min]]
set clock_buffers 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match clkbuf* [$inst getName]]} { incr clock_buffers }
}
puts $summary "cells $cells"
puts $summary "clock_buffers $clock_buffers"
close $summary
puts [exec cat $flow_build/cts_summary.txt]

write_db $flow_build/5_cts.odb
