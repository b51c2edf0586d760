source $::env(RDEC_ROOT)/flow/setup.tcl

# One corner a session: with SS and FF loaded together, axi_clk took the other corner's latency
# up to its gate, and hold repair chased 2,709 misses that exist at neither corner.
open_stage $flow_build/4_place.odb -corners {SS}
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

# REGISTERS ON BRANCH NETS
# The tree builder hung a few registers straight on a branch net beside the leaf buffers it
# drives (run 13: dequant.lane[6].dequant_lane.coefficient[4], 49 um from the buffer of its
# branch, 84.1 ps of clock slew at TT against 60, and a second register 64 um from another).
# Each such register is moved onto the net of the nearest leaf buffer of that branch, which
# also clocks it at the level of its neighbours, when that buffer is nearer to it than the
# branch's own buffer. Without that condition, the first build with this step moved a register
# onto a leaf 68 um away.
set regrouped 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set leaf_buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        if {[string match clkbuf_* [$sink getName]]} {
            set has_registers 0
            foreach load [[[$sink findITerm Y] getNet] getITerms] {
                if {[$load isInputSignal] && [string match *DF* [[[$load getInst] getMaster] getName]]} {
                    set has_registers 1
                    break
                }
            }
            if {$has_registers} { lappend leaf_buffers $sink }
        } elseif {[string match *DF* [[$sink getMaster] getName]]} {
            lappend registers $iterm
        }
    }
    if {[llength $leaf_buffers] == 0} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        set driver_distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        set best ""
        set best_distance 0
        foreach leaf $leaf_buffers {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best_distance >= $driver_distance} {
            puts [format "cts: %s left on %s, %.1f um from its buffer, the nearest leaf %.1f um" \
                [[$iterm getInst] getName] [$net getName] [expr {$driver_distance / 1000.0}] [expr {$best_distance / 1000.0}]]
            continue
        }
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        puts [format "cts: %s moved from %s (%.1f um) to %s, %.1f um away" [[$iterm getInst] getName] [$net getName] \
            [expr {$driver_distance / 1000.0}] [$best getName] [expr {$best_distance / 1000.0}]]
        incr regrouped
    }
}
puts "cts: $regrouped registers moved from branch nets to leaf nets"

# LEAF BUFFERS TO THEIR SINKS
# The tree builder left some leaf buffers 30 um or more from the registers they drive (run 07:
# 90 ps of clock slew at TT behind the coefficient buffer's macro gate). Each leaf buffer is
# moved to the centre of its sinks and legalized.
set moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match clkbuf_* [[$iterm getInst] getName]]} { set sinks {}; break }
        lappend sinks [$iterm getAvgXY]
    }
    if {[llength $sinks] == 0} continue
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) < 5000} continue
    $inst setLocation $x $y
    incr moved
}

# BRANCH BUFFERS TO THEIR CHILDREN
# The builder also left branch buffers where their parents stand, far from the buffers they
# drive: in run 36's tree clkbuf_6_58__f_clk_regs stood at (156, 162) um and its 14 leaf buffers
# around (217, 95), 128 um away, and 25 more branch buffers stood 60 um or more from their
# children. Behind that one, clkbuf_leaf_542_clk_regs took 207 ps at SS, and the reconstruction
# return's port registers under it arrived 159 ps after the port registers' mean with the tree's
# wire estimate. Each branch buffer 20 um or more from the centre of the buffers it drives is
# moved there, children before parents, so that the long wire runs into one input pin rather than
# out to all the children.
proc clock_buffer_height {inst heights} {
    upvar $heights memo
    set name [$inst getName]
    if {[info exists memo($name)]} { return $memo($name) }
    set height 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
            set height [expr {max($height, 1 + [clock_buffer_height [$iterm getInst] memo])}]
        }
    }
    set memo($name) $height
    return $height
}
array set heights {}
set branches {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set height [clock_buffer_height $inst heights]
    if {$height > 0} { lappend branches [list $height $inst] }
}
set branch_moves 0
foreach entry [lsort -integer -index 0 $branches] {
    set inst [lindex $entry 1]
    set children {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend children [[$iterm getInst] getLocation] }
    }
    if {[llength $children] == 0} continue
    set sum_x 0
    set sum_y 0
    foreach child $children {
        incr sum_x [lindex $child 0]
        incr sum_y [lindex $child 1]
    }
    set x [expr {$sum_x / [llength $children]}]
    set y [expr {$sum_y / [llength $children]}]
    lassign [$inst getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) < 20000} continue
    $inst setLocation $x $y
    incr branch_moves
}
detailed_placement
puts "cts: $moved leaf buffers moved to their sinks, $branch_moves branch buffers to their children"

# MACRO CLOCK BUFFERS
# Each macro gets a BUFx8 of its own beside its clock pins, fed from the input of the nearest
# ungated leaf buffer, so it starts at about the registers' arrival and loads no leaf. Its
# arrival is set below from the slack on both sides of the macro.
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
    lappend leaves [list [$driver getInst] $x $y]
}
puts "cts: [llength $leaves] ungated leaf buffers of clk"
if {[llength $leaves] == 0} {
    error "cts: no leaf net of clk to hang the macros on"
}

set macro_buffers {}
set pins_by_macro {}
foreach iterm $macro_clock_pins {
    dict lappend pins_by_macro [[$iterm getInst] getName] $iterm
}
set index 0
foreach macro [lsort [dict keys $pins_by_macro]] {
    set pins [dict get $pins_by_macro $macro]
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf leaf_buffer x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf_buffer
            set best_distance $distance
        }
    }
    set tap [[$best findITerm A] getNet]
    set name macro_clock_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $tap
    set net [odb::dbNet_create $block ${name}_clk]
    [$buffer findITerm Y] connect $net
    foreach pin $pins { $pin connect $net }
    dict set macro_buffers $macro $buffer
    incr index
}
detailed_placement
puts "cts: [dict size $macro_buffers] macros on clock buffers of their own"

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

# MACRO CLOCK ARRIVAL
# A macro clocked d later gains d of setup on the paths into it and loses d on the paths out
# of it, and the reverse for hold. Each macro is moved by half the difference of its worst
# setup slacks out and in, in steps of one BUFx12 delay buffer (about 21 ps at SS) later or
# one tree level (about 33 ps) earlier, and never later than leaves 25 ps of hold at SS on its
# inputs, since the fast corner, not loaded here, has less.
proc worst_pin_slack {inst direction property} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == $direction"] {
        if {[regexp {/(clk|rclk|wclk)$} [get_full_name $pin]]} continue
        set value [get_property $pin $property]
        if {$value ne "" && $value < $worst} { set worst $value }
    }
    return $worst
}
set table [open $flow_build/cts_macros.txt w]
puts $table [format "%-44s %8s %8s %8s %8s %8s %6s %8s" macro arrival setup_in setup_out hold_in hold_out shift target]
set plans {}
foreach macro [lsort [dict keys $macro_buffers]] {
    set buffer [dict get $macro_buffers $macro]
    set clock_pin [lindex [dict get $pins_by_macro $macro] 0]
    set arrival [get_property [get_pins $macro/[[$clock_pin getMTerm] getName]] arrival_max_rise]
    set setup_in [worst_pin_slack $macro input slack_max]
    set setup_out [worst_pin_slack $macro output slack_max]
    set hold_in [worst_pin_slack $macro input slack_min]
    set hold_out [worst_pin_slack $macro output slack_min]
    set shift 0.0
    if {$setup_in < 1e29 && $setup_out < 1e29} {
        set shift [expr {($setup_out - $setup_in) / 2.0}]
        if {$hold_in < 1e29} { set shift [expr {min($shift, $hold_in - 25.0)}] }
    }
    set steps [expr {$shift > 0 ? round($shift / 21.0) : -round(-$shift / 33.0)}]
    set steps [expr {max(-2, min(4, $steps))}]
    dict set plans $macro $steps
    puts $table [format "%-44s %8.1f %8.1f %8.1f %8.1f %8.1f %6d %8.1f" $macro $arrival $setup_in $setup_out \
        $hold_in $hold_out $steps [expr {$arrival + ($steps > 0 ? 21.0 * $steps : 33.0 * $steps)}]]
}
close $table
dict for {macro steps} $plans {
    set input [[dict get $macro_buffers $macro] findITerm A]
    for {set level 0} {$level < -$steps} {incr level} {
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set upstream [[[$driver getInst] findITerm A] getNet]
        $input disconnect
        $input connect $upstream
    }
}
estimate_parasitics -placement
dict for {macro steps} $plans {
    set buffer [dict get $macro_buffers $macro]
    for {set index 0} {$index < $steps} {incr index} {
        set load [get_pins [$buffer getName]/A]
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets -of_objects $load] -load_pins $load \
            -buffer_name [$buffer getName]_delay_$index
    }
}
detailed_placement
estimate_parasitics -placement
puts [exec cat $flow_build/cts_macros.txt]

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

proc write_arrivals {file_name} {
    set table [open $file_name w]
    puts $table [format "%-10s %-42s %6s %8s %8s %8s" sinks behind count min mean max]
    set arrivals [clock_arrivals]
    foreach group [lsort [dict keys $arrivals]] {
        puts $table [format "%-10s %-42s %6d %8.1f %8.1f %8.1f" {*}$group {*}[dict get $arrivals $group]]
    }
    close $table
}
write_arrivals $flow_build/cts_arrivals_unbalanced.txt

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

# LATE SUBTREES
# The builder left whole regions late, such as the south-east corner under the reconstruction
# port registers (run 08: 59 ps after the mean at sign-off, against the port skew limit of 56).
# The highest buffer of clk whose registers, 30 or more, arrive more than 20 ps after the
# ungated mean on average is fed from one level higher, which moves its whole region.
proc subtree_arrivals {inst} {
    set arrivals {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        set master [[$sink getMaster] getName]
        if {[string match *DF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend arrivals [get_property [get_pins [$sink getName]/CLK] arrival_max_rise]
        } elseif {[string match clkbuf_* [$sink getName]]} {
            lappend arrivals {*}[subtree_arrivals $sink]
        }
    }
    return $arrivals
}
proc late_subtrees {inst mean} {
    set arrivals [subtree_arrivals $inst]
    if {[llength $arrivals] >= 30 && [tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals] - $mean > 20.0} {
        return [list $inst]
    }
    set late {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
            lappend late {*}[late_subtrees [$iterm getInst] $mean]
        }
    }
    return $late
}
set late_roots {}
foreach iterm [[$block findNet clk] getITerms] {
    if {[$iterm isInputSignal] && [string match *buf* [[$iterm getInst] getName]]} {
        lappend late_roots {*}[late_subtrees [$iterm getInst] $core_mean]
    }
}
foreach inst $late_roots {
    set input [$inst findITerm A]
    set parent [[$input getNet] getFirstOutput]
    if {$parent eq "NULL" || ![string match *buf* [[$parent getInst] getName]]} continue
    set upstream [[[$parent getInst] findITerm A] getNet]
    $input disconnect
    $input connect $upstream
    puts "cts: [$inst getName] fed one level higher"
}
estimate_parasitics -placement

# UNGATED LEAVES
# A leaf of clk whose registers arrive more than 15 ps before their mean gets delay buffers
# ahead of it, and one more than 15 ps after the mean is fed from one level higher in the tree.
# Sizing the late leaves up instead raised the load on their parents, and moving them up two or
# three levels loaded the upper nets; both made the spread wider.
set early_leaves {}
set late_leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {![ungated_leaf $net]} continue
    set total 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![string match *DF* [[[$iterm getInst] getMaster] getName]]} continue
        set total [expr {$total + [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]}]
        incr count
    }
    if {$count == 0} continue
    set offset [expr {$total / $count - $core_mean}]
    if {$offset > 15.0} {
        lappend late_leaves $inst
    } elseif {$offset < -15.0} {
        lappend early_leaves [list $inst [expr {round(-$offset / 21.0)}]]
    }
}
foreach leaf $early_leaves {
    lassign $leaf inst count
    set leaf_input [get_pins [$inst getName]/A]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets -of_objects $leaf_input] -load_pins $leaf_input \
            -buffer_name [$inst getName]_delay_$index
    }
}
# A late leaf moves only where the driver one level up stands within 50 um of it. In run 36 the
# 120 leaves moved stood 90 um from their new drivers at the median, the registers' latest
# arrival stayed at 541 ps, and the 25 far loads of clknet_5_29_0_clk_regs needed a repeater
# that clocked their port registers 87 ps after the port registers' mean at SS at sign-off
# (limit 55.6 ps).
set moved 0
foreach inst $late_leaves {
    set input [$inst findITerm A]
    set parent [[$input getNet] getFirstOutput]
    if {$parent eq "NULL" || ![string match clkbuf_* [[$parent getInst] getName]]} continue
    set upstream [[[$parent getInst] findITerm A] getNet]
    set upstream_driver [$upstream getFirstOutput]
    if {$upstream_driver eq "NULL"} continue
    lassign [$inst getLocation] x y
    lassign [[$upstream_driver getInst] getLocation] upstream_x upstream_y
    if {hypot($x - $upstream_x, $y - $upstream_y) > 50.0 * [$block getDbUnitsPerMicron]} continue
    $input disconnect
    $input connect $upstream
    incr moved
}
detailed_placement
estimate_parasitics -placement
puts "cts: [llength $early_leaves] early leaves delayed, [llength $late_leaves] late leaves, $moved of them moved up a level"

write_arrivals $flow_build/cts_arrivals.txt
puts [exec cat $flow_build/cts_arrivals_unbalanced.txt]
puts [exec cat $flow_build/cts_arrivals.txt]
puts [format "cts: before repair %.0f ps setup, %.0f ps hold" [worst_slack -max] [worst_slack -min]]

write_db $flow_build/5_cts_tree.odb
