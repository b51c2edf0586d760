source $::env(RDEC_ROOT)/flow/setup.tcl

open_stage $flow_build/4_place.odb -corners {SS}
read_sdc $rdec_root/constraints/rdec_func.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# GLOBAL ROUTE OF THE PLACED DESIGN
# Run only to measure overflow and the slack with routed wires; nothing is written back.
global_route -allow_congestion -verbose -congestion_report_file $flow_build/place_congestion.rpt
estimate_parasitics -global_routing
set report $flow_build/place_congestion.txt
report_worst_slack -max > $report
report_tns >> $report
puts "congestion: [exec cat $report]"
