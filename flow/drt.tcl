source $::env(RDEC_ROOT)/flow/setup.tcl
source $::env(RDEC_ROOT)/flow/route_retry.tcl
source $::env(RDEC_ROOT)/flow/route_markers.tcl

open_stage $flow_build/5_grt.odb -block
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# SCAN ENABLE TREE
global_route -start_incremental
source $rdec_root/flow/scan_enable_tree.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/route_congestion_scan.rpt

# DETAILED ROUTE
# The guides are read from the file that the global route stage wrote beside its database.
if {![grt::have_routes]} {
    read_guides $flow_build/route.guide
}
# The router is stopped after 20 iterations. In run 07 the count of violations fell to about
# 2,000 by the fifth and then moved between 2,000 and 2,400 for twenty more; in run 33 it fell
# from 89 to 8 over the 9th to the 12th, where the router then stopped, and those passes took
# about a minute each.
detailed_route -output_drc $flow_build/route_drc.rpt -output_maze $flow_build/route_maze.log \
    -droute_end_iter 20 -verbose 1
write_db $flow_build/5_route_before_antennas.odb

# ANTENNAS
# The kit has no diode cell, so violations are repaired by jumpers to a higher layer.
# A failed repair leaves the violations to the report and the sign-off antenna check.
if {[check_antennas -report_file $flow_build/route_antennas.txt] && ![catch {repair_antennas -jumper_only} message]} {
    detailed_route -output_drc $flow_build/route_drc.rpt -output_maze $flow_build/route_maze.log \
        -droute_end_iter 20 -verbose 1
    check_antennas -report_file $flow_build/route_antennas.txt
} elseif {[info exists message]} {
    puts "drt: antenna repair failed: $message"
}

# MARKERS
set rounds [route_marker_rounds $flow_build/route_drc.rpt]
puts "drt: $rounds rounds on the router's markers"
if {$rounds > 0 && [check_antennas -report_file $flow_build/route_antennas.txt]} {
    error "drt: antenna violations after the rounds on the router's markers"
}

if {![design_is_routed]} {
    error "drt: the design has unrouted nets"
}
write_db $flow_build/5_route.odb
