source $::env(RDEC_ROOT)/flow/setup.tcl

read_db $flow_build/5_grt.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# SCAN ENABLE TREE
# Both modes hold scan_en by case analysis, so no repair has seen its net, whose one port
# buffer drives every scan flip-flop. The case is lifted in this session so that repair_design
# buffers the net for slew and capacitance like any other.
read_corners {SS}
set_flow_rc
set ::clock_tree_built 1
read_sdc $rdec_root/constraints/rdec_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
set scan_enable [get_nets -of_objects [get_pins scan_en_port_buffer/Y]]
puts "drt: scan enable net [get_full_name $scan_enable] has [llength [get_pins -of_objects $scan_enable -filter "direction == input"]] loads"
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $flow_build/route_congestion_scan.rpt
set scan_enable [get_nets -of_objects [get_pins scan_en_port_buffer/Y]]
puts "drt: after repair the port buffer drives [llength [get_pins -of_objects $scan_enable -filter "direction == input"]] loads"

# DETAILED ROUTE
# The guides are read from the file that the global route stage wrote beside its database.
if {![grt::have_routes]} {
    read_guides $flow_build/route.guide
}
detailed_route -output_drc $flow_build/route_drc.rpt -output_maze $flow_build/route_maze.log \
    -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 1

# ANTENNAS
# The kit has no diode cell, so violations are repaired by jumpers to a higher layer.
# A failed repair leaves the violations to the report and the sign-off antenna check.
if {[check_antennas -report_file $flow_build/route_antennas.txt] && ![catch {repair_antennas -jumper_only} message]} {
    detailed_route -output_drc $flow_build/route_drc.rpt -output_maze $flow_build/route_maze.log \
        -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 1
    check_antennas -report_file $flow_build/route_antennas.txt
} elseif {[info exists message]} {
    puts "drt: antenna repair failed: $message"
}

if {![design_is_routed]} {
    error "drt: the design has unrouted nets"
}
write_db $flow_build/5_route.odb
