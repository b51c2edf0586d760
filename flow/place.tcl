source $::env(RDEC_ROOT)/flow/setup.tcl

read_db $flow_build/3_pdn.odb
read_corners {SS TT}
set_flow_rc
read_sdc $rdec_root/constraints/rdec_func.sdc
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

source $rdec_root/flow/scan_stitch.tcl

# PORT BUFFERS AND ELECTRICAL REPAIR
# buffer_ports skips scan_en, which the functional SDC holds at 0, so its buffer is inserted by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
set scan_enable [get_nets [[[$block findBTerm scan_en] getNet] getName]]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $scan_enable \
    -load_pins [get_pins -of_objects $scan_enable -filter "direction == input"] \
    -buffer_name scan_en_port_buffer -net_name scan_en_buffered
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AT SS
# Clocks are still ideal; derates, uncertainty, scan flip-flops and clock gates are in.
estimate_parasitics -placement
set report $flow_build/place_timing.txt
report_worst_slack -max > $report
report_tns >> $report
report_checks -scenes SS -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -scenes SS -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -scenes SS -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "place: [exec head -2 $report]"

# failing endpoints by unit
report_checks -scenes SS -path_delay max -group_path_count 200000 -endpoint_path_count 1 -format end \
    -slack_max 0 > $flow_build/place_failing.txt
set by_unit {}
foreach line [split [read [set file [open $flow_build/place_failing.txt]]] "\n"] {
    if {[regexp {^(\S+)\s.*\s(-[0-9.]+) \(VIOLATED\)} $line -> endpoint slack]} {
        set unit [expr {[string first . $endpoint] > 0 ? [lindex [split $endpoint .] 0] : "top"}]
        dict lappend by_unit $unit $slack
    }
}
close $file
set summary [open $flow_build/place_units.txt w]
dict for {unit slacks} $by_unit {
    puts $summary [format "%-16s %6d failing endpoints, worst %8.1f ps" $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
close $summary
puts [exec cat $flow_build/place_units.txt]

# STATIC DROP WITH THE PLACED CELLS
analyze_drop place

# PICTURE
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $flow_build/place.png

write_db $flow_build/4_place.odb
write_def $flow_build/4_place.def
