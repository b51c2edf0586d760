source $::env(RDEC_ROOT)/flow/setup.tcl

read_db $flow_build/5_grt_fast.odb
read_corners {FF}
set_flow_rc
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $rdec_root/constraints/rdec_shift.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# HOLD IN SHIFT MODE AT FF
# Shift hold misses sit on the input ports, whose budget counts from the mean arrival of
# scan_clk, and on the scan inputs between neighbours in a chain. The buffers keep a setup
# margin of 20 ps in this mode only; the functional setup that they cost is read at sign-off.
estimate_parasitics -global_routing
puts [format "grt_shift: before repair %.0f ps hold" [worst_slack -min]]
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
# Run 08 read 3 ps of hold here before repair, and the extracted wires then missed by 15 ps on
# the AXI address inputs, so the margin is 25 ps.
repair_timing -hold -hold_margin 25 -setup_margin 20 -max_utilization 70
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
