source $::env(RDEC_ROOT)/flow/setup.tcl
source $::env(RDEC_ROOT)/flow/mode_timing.tcl
source $::env(RDEC_ROOT)/flow/route_retry.tcl
source $::env(RDEC_ROOT)/flow/route_markers.tcl
source $::env(RDEC_ROOT)/flow/eco_hold_buffers.tcl

# SLEW ON THE ROUTED WIRES
# Detailed routing can leave a high-fanout net more resistive than the global route estimated.
# In run 14 the routed net of entropy.arith.pointer[1], a BUFx10 driving 92 loads about 30 um
# away, reached its far pins with 336 ps at FF and 319 ps at SS against the Liberty limit of
# 320 ps, while the buffer's own output had 18 ps, and nothing before sign-off read the routed
# wires' slew. Each signal net with a pin above 90% of its limit at SS or FF gets a buffer at
# the centre of its loads, which then drives them all, and the design is routed again on its
# guides (below). The extracted wires of the ECO serve both corners, as in the other ECO sessions.
open_stage $flow_build/5_eco_hold.odb -corners {SS FF} -block -db
read_spef $flow_build/eco_SS.spef
read_mode_sdc func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set margin 0.9
# The design's limit is 90% of the Liberty default (320 ps), in the SDC's units.
set_max_transition [expr {$margin * 320.0}] [current_design]

proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    set flagged 0
    foreach line [split $text \n] {
        if {[string first VIOLATED $line] < 0} continue
        incr flagged
        if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> pin limit slew slack]} {
            error "eco_slew: unread line in the slew report: $line"
        }
        lappend pins [list $pin $slew]
    }
    if {$flagged != [llength $pins]} {
        error "eco_slew: $flagged violations flagged, [llength $pins] read"
    }
    return $pins
}

set violators [slew_violators]
set table [open $flow_build/eco_slew.txt w]
puts $table [format "%-60s %8s  %s" pin slew_ps net]
set nets {}
foreach entry $violators {
    lassign $entry pin_name slew
    set db_net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
    if {$db_net eq "NULL"} { error "eco_slew: no net at $pin_name" }
    puts $table [format "%-60s %8.1f  %s" $pin_name $slew [$db_net getName]]
    if {[$db_net getSigType] eq "CLOCK"} {
        error "eco_slew: clock net [$db_net getName] is over the margin at $pin_name; the tree is not repaired here"
    }
    dict set nets [$db_net getName] [list $db_net [get_nets -of_objects [get_pins $pin_name]]]
}
close $table
puts "eco_slew: [llength $violators] pins over [format %.0f [expr {$margin * 320.0}]] ps on [dict size $nets] nets"

if {[dict size $nets] > 20} {
    error "eco_slew: [dict size $nets] nets over the margin; that is the flow's to mend, not this stage's"
}

# HOLD BUFFERS
# The endpoints that the FF sessions left under 8 ps of hold get delay buffers in the same
# routing pass (eco_hold_buffers.tcl).
set hold_plan [hold_buffer_plan [hold_buffer_pins [list $flow_build/eco_hold_short_func.txt $flow_build/eco_hold_short_shift.txt]]]
set kept 0
foreach entry $hold_plan { if {[lindex $entry 2] == 0} { incr kept } }
puts "eco_slew: [llength $hold_plan] pins under 8 ps of hold, [expr {[llength $hold_plan] - $kept}] get hold buffers and $kept have too little setup for one"
set file [open $flow_build/eco_summary.txt a]
puts $file [format "hold_buffer_pins %d" [expr {[llength $hold_plan] - $kept}]]
puts $file [format "hold_buffer_pins_kept %d" $kept]
close $file

if {[dict size $nets] || [llength $hold_plan]} {
    # Every placed cell keeps its place; only the new buffers are legalized.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_global_routing_layer_adjustment [join $signal_layers -] 0.25
    global_route -start_incremental
    set index 0
    set changed {}
    dict for {name entry} $nets {
        lassign $entry db_net sta_net
        set sum_x 0
        set sum_y 0
        set loads 0
        foreach iterm [$db_net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            incr loads
        }
        set dbu [$block getDbUnitsPerMicron]
        set x [expr {double($sum_x) / $loads / $dbu}]
        set y [expr {double($sum_y) / $loads / $dbu}]
        set buffer [insert_buffer -net $sta_net -buffer_cell BUFx12f_ASAP7_75t_L \
            -location [list $x $y] -buffer_name slew_buffer_$index -net_name slew_net_$index]
        puts [format "eco_slew: %s (%d loads) buffered at %.2f %.2f" $name $loads $x $y]
        lappend changed $db_net
        incr index
    }
    set changed [concat $changed [insert_hold_buffers $hold_plan $flow_build/eco_hold_buffers.txt]]
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach inst [$block getInsts] {
        if {[string match slew_buffer_* [$inst getName]] || [string match hold_eco_* [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} { lappend changed [$iterm getNet] }
            }
        }
    }
    foreach net [lsort -unique $changed] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental

    # DETAILED ROUTE ON THE GUIDES
    # Routed among the other nets' wires, the changed nets did not route clean: in run 36 the
    # router left 53 shorts and spacing markers after 12 iterations, most on the 102-load net
    # net8339 near its new slew buffer, and nothing read them; on run 36's database with the hold
    # buffers it first stopped three times on pins without access points (DRT-1231) on nets it
    # had not been given, and then left 79 markers. So every net loses its wires and is routed
    # again on the guides, as in the routing stage (flow/drt.tcl): its 20 iterations, the
    # antenna jumpers and the rounds on the markers left, and a marker after those rounds, an
    # antenna violation after them or an unrouted net stops the stage.
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "eco_slew: wires of $destroyed nets destroyed; every net is routed on its guide"
    set report $flow_build/eco_slew_drc.rpt
    file delete $report
    set freed [detailed_route_retrying -output_drc $report -droute_end_iter 20 -verbose 1]
    puts "eco_slew: [llength $freed] more nets routed again after stops without pin access"
    if {[check_antennas -report_file $flow_build/eco_slew_antennas.txt] && ![catch {repair_antennas -jumper_only} message]} {
        file delete $report
        detailed_route_retrying -output_drc $report -droute_end_iter 20 -verbose 1
        if {[check_antennas -report_file $flow_build/eco_slew_antennas.txt]} {
            error "eco_slew: antenna violations after the jumpers"
        }
    } elseif {[info exists message]} {
        error "eco_slew: antenna repair failed: $message"
    }
    set rounds [route_marker_rounds $report]
    puts "eco_slew: $rounds rounds on the router's markers"
    if {$rounds > 0 && [check_antennas -report_file $flow_build/eco_slew_antennas.txt]} {
        error "eco_slew: antenna violations after the rounds on the router's markers"
    }
    if {![design_is_routed]} {
        error "eco_slew: the design has unrouted nets"
    }
}

if {![llength $hold_plan]} { insert_hold_buffers {} $flow_build/eco_hold_buffers.txt }

# The new wires are not timed here: sign-off extracts and judges them.
write_db $flow_build/5_eco.odb
