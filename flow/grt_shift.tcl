source $::env(RDEC_ROOT)/flow/setup.tcl
source $::env(RDEC_ROOT)/flow/mode_timing.tcl

open_stage $flow_build/5_grt_fast.odb -corners {FF}
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
estimate_parasitics -global_routing

# HOLD IN SHIFT MODE AT FF
# Shift hold misses sit on the input ports, whose budget counts from the mean arrival of
# scan_clk, and on the scan inputs between neighbours in a chain. The shift period leaves every
# path ample setup, so this session cannot see what a buffer costs in functional mode. The
# register inputs that the functional session found within 40 ps of setup at its derated
# delays (grt_setup_critical.txt) are therefore left out of this repair: their hold in shift
# mode is that of functional mode, which grt_fast.tcl repaired with its setup guard, since
# both modes clock them from the same tree and drive them from the same input delays.
read_mode_sdc shift
set critical_file [open $flow_build/grt_setup_critical.txt]
set critical [split [string trim [read $critical_file]] \n]
close $critical_file
if {[llength $critical]} {
    set_false_path -hold -to [get_pins $critical]
}
puts "grt_shift: [llength $critical] setup-critical register inputs left to the functional hold repair"
puts [format "grt_shift: before repair %.0f ps hold" [worst_slack -min]]
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
# Run 08's misses of 15 ps on the AXI address inputs, which led to a margin of 25 ps here, were
# on registers behind the AXI clock gate, which the session did not time before read_mode_sdc
# (run 09's global-route database shows them untimed); the margin is now that of functional
# mode.
repair_hold_scan_apart 20 10 -setup_margin 20 -max_utilization 70
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/grt_congestion_shift.rpt
check_placement -verbose
estimate_parasitics -global_routing

set report $flow_build/grt_shift_timing.txt
report_worst_slack -min > $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
puts [exec cat $report]
puts "grt_shift: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

write_guides $flow_build/route.guide
write_db $flow_build/5_grt.odb
