source $::env(RDEC_ROOT)/flow/setup.tcl

open_stage $flow_build/3_pdn.odb -corners {SS TT}
read_sdc $rdec_root/constraints/rdec_func.sdc
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# GLOBAL PLACEMENT
# A quarter of the nets, not the default tenth, are weighted by slack, at most three times: with the
# default the bin loop around the context regfile was drawn across the core (-146 ps before repair).
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1 \
    -timing_driven_nets_percentage 25 -timing_driven_net_weight_max 3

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
puts "place: before setup repair [format %.0f [worst_slack -max]] ps worst, [format %.0f [total_negative_slack -max]] ps total"

# SETUP REPAIR
# Repair runs on the global placement with all three flavours free, against SS with ideal
# clocks. The 20 ps margin covers what legalization and the clock tree usually take back.
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_utilization 70
estimate_parasitics -placement
puts "place: after setup repair [format %.0f [worst_slack -max]] ps worst, [format %.0f [total_negative_slack -max]] ps total"

# DETAILED PLACEMENT
detailed_placement
estimate_parasitics -placement
puts "place: after legalization [format %.0f [worst_slack -max]] ps worst, [format %.0f [total_negative_slack -max]] ps total"

# SETUP REPAIR AFTER LEGALIZATION
# Legalization moves the cells that the first repair sized up or added, and can take back more than
# its margin; a second repair on the legal placement, with the same margin, and a second
# legalization of the cells it changed give that back.
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_utilization 70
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

# CELLS, FLAVOURS AND AREA
set flavours {L 0 R 0 SL 0}
set cell_count 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set slvt_share [expr {100.0 * [dict get $flavours SL] / $cell_count}]
set summary [open $flow_build/place_summary.txt w]
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "worst_hold_slack_ps %.1f" [worst_slack -min]]
puts $summary "cells $cell_count"
puts $summary "cells_by_flavour LVT [dict get $flavours L] RVT [dict get $flavours R] SLVT [dict get $flavours SL]"
puts $summary [format "slvt_pct %.1f" $slvt_share]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $summary
puts [exec cat $flow_build/place_summary.txt]
if {$slvt_share > 32.0} {
    error [format "place: SLVT share %.1f%% is over 32%%" $slvt_share]
}

# STATIC DROP WITH THE PLACED CELLS
# Buffers and resized cells from the repairs join the supply nets here.
global_connect
analyze_drop place

# PICTURE
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $flow_build/place.png

write_db $flow_build/4_place.odb
write_def $flow_build/4_place.def

