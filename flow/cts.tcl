source $::env(RDEC_ROOT)/flow/setup.tcl

read_db $flow_build/4_place.odb
# One corner a session: with SS and FF loaded together, axi_clk took the other corner's latency
# up to its gate, and hold repair chased 2,709 misses that exist at neither corner.
read_corners {SS}
set_flow_rc
read_sdc $rdec_root/constraints/rdec_func.sdc
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# CLOCK WIRES
# The tree is routed on M4 to M7, so its wires are estimated on M5 and not at the platform's
# clock default, which is three times as resistive.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would put the macros on a tree of their own, clocked well before the
# flip-flops around them. Their pins are taken off now and hung on the register tree below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^(clk|CLK|rclk|wclk)$} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getName] ne "clk"} {
            error "cts: [$inst getName]/[[$iterm getMTerm] getName] is clocked by [$net getName], not clk"
        }
        $iterm disconnect
        lappend macro_clock_pins $iterm
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# TREE
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels -apply_ndr none -dont_use_dummy_load

# AXI CLOCK GATE
# The tree builder times the AXI gate as a plain sink of clk, since axi_clk is built as a clock
# of its own, and puts a chain of delay buffers ahead of it. With the gate's own subtree on top,
# that clocked the AXI registers about 330 ps after the core registers, so the chain is removed.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set removed 0
    while {1} {
        set driver [[$clock_pin getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} break
        set delay_buffer [$driver getInst]
        set upstream [[$delay_buffer findITerm A] getNet]
        set old_net [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $upstream
        if {[llength [$old_net getITerms]] <= 1} {
            odb::dbInst_destroy $delay_buffer
            odb::dbNet_destroy $old_net
        }
        incr removed
    }
    if {$removed} {
        puts "cts: $removed delay buffers removed ahead of [$inst getName]"
    }
}

# MACROS ON THE REGISTER TREE
# Each macro clock pin joins the leaf net of clk, not behind a clock gate, whose driver is
# nearest to it.
proc ungated_leaf {net} {
    set driver [$net getFirstOutput]
    while {$driver ne "NULL"} {
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} { return 0 }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
        }
        if {$input eq ""} { return 0 }
        set upstream [$input getNet]
        if {[llength [$upstream getBTerms]] && [[lindex [$upstream getBTerms] 0] getName] eq "clk"} { return 1 }
        set driver [$upstream getFirstOutput]
    }
    return 0
}
set leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set flop_sinks 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} { incr flop_sinks }
    }
    if {$flop_sinks == 0 || ![ungated_leaf $net]} continue
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $net $x $y]
}
puts "cts: [llength $leaves] ungated leaf nets of clk"
if {[llength $leaves] == 0} {
    error "cts: no leaf net of clk to hang the macros on"
}
foreach iterm $macro_clock_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    puts [format "cts: %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival, so the SDC is read again now that the
# tree exists.
set ::clock_tree_built 1
read_sdc $rdec_root/constraints/rdec_func.sdc
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
set report $flow_build/cts_clock.txt
report_clock_skew > $report
report_clock_latency >> $report

# ARRIVALS BY CLOCK GATE
# Clock arrival at SS at every register, clock gate and macro pin, grouped by the gate ahead of it.
proc gate_ahead {iterm} {
    set net [$iterm getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "undriven" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
        set net ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set net [$input getNet] }
        }
        if {$net eq ""} { return "undriven" }
    }
    return "clk"
}
proc clock_arrivals {} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[string match ICG* [$master getName]]} {
            set kind gates
        } elseif {[string match *DF* [$master getName]]} {
            set kind registers
        } else {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![regexp {^(clk|CLK|rclk|wclk)$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
            dict lappend arrivals [list $kind [gate_ahead $iterm]] $arrival
        }
    }
    set means {}
    foreach group [dict keys $arrivals] {
        set values [dict get $arrivals $group]
        set total 0.0
        foreach value $values { set total [expr {$total + $value}] }
        dict set means $group [list [llength $values] [tcl::mathfunc::min {*}$values] \
            [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    }
    return $means
}

# GATED BRANCHES
# A gated branch whose registers are clocked more than 15 ps before the ungated ones gets delay
# buffers ahead of its gate, about 21 ps each at SS.
set arrivals [clock_arrivals]
set core_mean [lindex [dict get $arrivals {registers clk}] 2]
foreach group [dict keys $arrivals] {
    lassign $group kind gate
    if {$kind ne "registers" || $gate eq "clk"} continue
    set early [expr {$core_mean - [lindex [dict get $arrivals $group] 2]}]
    set count [expr {$early > 15.0 ? round($early / 21.0) : 0}]
    for {set index 0} {$index < $count} {incr index} {
        set clock_pin [get_pins $gate/CLK]
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
            -buffer_name [string map {. _ \[ _ \] _} $gate]_delay_$index
    }
    if {$count} {
        puts [format "cts: %d delay buffers ahead of %s, whose registers were %.1f ps early" $count $gate $early]
    }
}
estimate_parasitics -placement

set table [open $flow_build/cts_arrivals.txt w]
puts $table [format "%-10s %-42s %6s %8s %8s %8s" sinks behind count min mean max]
set arrivals [clock_arrivals]
foreach group [lsort [dict keys $arrivals]] {
    puts $table [format "%-10s %-42s %6d %8.1f %8.1f %8.1f" {*}$group {*}[dict get $arrivals $group]]
}
close $table
puts [exec cat $flow_build/cts_arrivals.txt]
puts [format "cts: before repair %.0f ps setup, %.0f ps hold" [worst_slack -max] [worst_slack -min]]

write_db $flow_build/5_cts_tree.odb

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
