source $::env(RDEC_ROOT)/flow/setup.tcl
source $::env(RDEC_ROOT)/flow/mode_timing.tcl
source $::env(RDEC_ROOT)/flow/eco_common.tcl

open_stage $flow_build/5_eco_input.odb -corners {SS} -block -db

# ROUTED PARASITICS
# Written by eco_extract.tcl from the same wires, which this stage does not move. The SDC
# follows them, as at sign-off (mode_timing.tcl).
read_spef $flow_build/eco_SS.spef
read_mode_sdc func
set before_setup [worst_slack -max]
set before_tns [total_negative_slack -max]
puts [format "eco: before %.1f ps setup, %.0f ps total" $before_setup $before_tns]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end > $flow_build/eco_before.txt

# SWAPS
# Every change in this stage is a swap to another threshold flavour of the same cell, which
# shares its footprint and pins, so no wire moves and the database stays routed. Each swap is
# listed with its kind in eco_swaps.txt, and the sessions at FF (eco_hold.tcl) undo any that
# leaves less than 5 ps of hold in either mode.
set swaps {}
proc swap {inst master kind} {
    global swaps
    set name [$inst getName]
    if {![dict exists $swaps $name]} {
        dict set swaps $name [list [[$inst getMaster] getName] $kind]
    }
    $inst swapMaster $master
}
proc unswap {inst} {
    global swaps
    set name [$inst getName]
    $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $swaps $name] 0]]
    dict unset swaps $name
}

# MACRO CLOCKS
# A macro whose read paths have less setup than the paths into it gets its clock buffer in a
# faster flavour, step by step, while the worse of the two sides improves (run 09: the second
# context regfile, -2.7 ps in and -33.8 ps out, read -14.4 and -20.5 with its BUFx8 in SLVT).
# An earlier macro clock only adds hold on the macro's inputs; its read paths had 150 ps or
# more of hold at FF in run 09, and the FF sessions check them. The step runs before the other
# swaps and again after them, since they change both sides: in run 10 the second regfile read
# -25.3 ps in and -34.3 ps out before them, and +8.5 and -25.6 ps after.
proc balance_macro_clocks {pass table} {
    global db swaps
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match macro_clock_* [$inst getName]]} continue
        set sinks [clock_sinks $inst]
        set in [sink_slack $sinks setup_in]
        set out [sink_slack $sinks setup_out]
        set first [list $in $out]
        foreach faster [dict get {R {L SL} L {SL} SL {}} [flavour $inst]] {
            if {$out >= $in - 4.0} break
            set master [twin [[$inst getMaster] getName] $faster]
            if {$master eq ""} break
            set old [[$inst getMaster] getName]
            swap $inst $master macro_clock
            set new_in [sink_slack $sinks setup_in]
            set new_out [sink_slack $sinks setup_out]
            if {min($new_in, $new_out) <= min($in, $out)} {
                $inst swapMaster [$db findMaster $old]
                if {[[$inst getMaster] getName] eq [lindex [dict get $swaps [$inst getName]] 0]} { dict unset swaps [$inst getName] }
                break
            }
            set in $new_in
            set out $new_out
        }
        puts $table [format "%-8s %-20s %-40s %8.1f %8.1f %8.1f %8.1f" $pass [$inst getName] [[lindex $sinks 0] getName] {*}$first $in $out]
    }
}
set macro_table [open $flow_build/eco_macro_clocks.txt w]
puts $macro_table [format "%-8s %-20s %-40s %8s %8s %8s %8s" pass buffer macro in_before out_before in_after out_after]
balance_macro_clocks first $macro_table

# TIMER CHECK
# After a leaf's swap the timer's incremental update can leave a required time at zero: in run 24,
# once the capture leaf of axi_phase_pin had been tried, the worst slack read -1432.4 ps, the
# arrival at that pin less nothing, where a full update gave -41.1 ps, and every later choice of
# the stage rested on that figure. No swap of this stage moves the worst slack by 50 ps, so a
# reading 50 ps under the stage's start is taken again after a full update of the delays.
set full_updates 0
proc checked_worst_slack {} {
    global before_setup full_updates
    set slack [worst_slack -max]
    if {$slack < $before_setup - 50.0} {
        sta::delays_invalid
        incr full_updates
        set slack [worst_slack -max]
    }
    return $slack
}

# LEAVES
# A leaf of the ungated tree whose registers end failing paths gets a slower flavour when that
# raises the total and keeps the worst slack: a BUFx8 leaf from LVT to RVT arrived about 11 ps
# later at SS and 4 ps later at FF on run 09's layout, with the setup of its registers 9 ps
# better. The paths that its registers start pay the same, which the total counts.
set leaves {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path_end endpoint]
    if {[$pin is_top_level_port]} continue
    set register [sta::sta_to_db_inst [$pin instance]]
    set clock_pin [$register findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {[string match clkbuf_leaf_*_clk_regs [$leaf getName]]} { dict set leaves [$leaf getName] $leaf }
}
# The delay buffer that global routing put ahead of a leaf (grt_skew.tcl) feeds that leaf alone,
# so it is tried the same way after the leaf.
set leaf_count 0
dict for {name leaf} $leaves {
    set tried [list $leaf]
    set feed [[$leaf findITerm A] getNet]
    if {$feed ne "NULL" && [$feed getFirstOutput] ne "NULL" && [[[$feed getFirstOutput] getInst] getName] eq "${name}_skew"} {
        lappend tried [[$feed getFirstOutput] getInst]
    }
    foreach inst $tried {
        set slower [dict get {SL L L R R {}} [flavour $inst]]
        if {$slower eq ""} continue
        set master [twin [[$inst getMaster] getName] $slower]
        if {$master eq ""} continue
        set wns [checked_worst_slack]
        set tns [total_negative_slack -max]
        swap $inst $master leaf
        set new_wns [checked_worst_slack]
        if {[total_negative_slack -max] > $tns + 1.0 && $new_wns >= $wns - 0.1} {
            incr leaf_count
        } else {
            unswap $inst
        }
    }
}
puts [format "eco: %d leaves and delay buffers slower, of %d leaves, %.1f ps setup, %.0f ps total" $leaf_count [dict size $leaves] \
    [checked_worst_slack] [total_negative_slack -max]]

# THRESHOLD SWAP ON FAILING PATHS
# The cells on failing paths are swapped to their SLVT twin, round by round, while the SLVT
# share stays under 30%, below the limit of 32%. Clock tree cells, clock gates and macros are
# left alone. Flip-flops are swapped too: each cell is found from the timing pin itself, since
# a lookup by the timing name missed every cell whose name has brackets, and so every
# flip-flop (run 13: its launching SDFHx1 in LVT took 78.9 ps from clock to output on the worst
# path; on run 13's routed database the stage then ended at -0.4 ps against -7.9). Hold
# buffers are swapped too (run 09: six on axi_clk_en's path cost 172 ps at SS and left 42.6 ps
# of hold at FF; in SLVT they cost 106 ps and left 25.0 ps), and like every other swap are
# undone at FF where hold would fall under 5 ps.
proc slvt_count {} {
    set slvt 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour] || [string match TAPCELL* $name]} continue
        incr cells
        if {$flavour eq "SL"} { incr slvt }
    }
    return [list $slvt $cells]
}

lassign [slvt_count] slvt cells
for {set round 1} {$round <= 20} {incr round} {
    if {[checked_worst_slack] >= 0} break
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -slack_max 0] {
        foreach pin [[$path_end path] pins] {
            if {[$pin is_top_level_port]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || [dict exists $candidates [$inst getName]]} continue
            set name [$inst getName]
            if {[regexp {^(clkbuf|delaybuf|macro_clock|scan_en)} $name] || [string match *_delay_* $name]} continue
            if {![regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} continue
            if {[regexp {^ICG} [[$inst getMaster] getName]]} continue
            set clock_cell 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_cell 1 }
            }
            if {$clock_cell || [flavour $inst] eq "SL"} continue
            set master [twin [[$inst getMaster] getName] SL]
            if {$master ne ""} { dict set candidates $name [list $inst $master] }
        }
    }
    if {[dict size $candidates] == 0} break
    set room [expr {int(0.30 * $cells) - $slvt}]
    if {$room <= 0} break
    foreach {name entry} [lrange $candidates 0 [expr {2 * $room - 1}]] {
        lassign $entry inst master
        swap $inst $master [expr {[string match hold* $name] ? "hold" : "path"}]
        incr slvt
    }
    puts [format "eco: round %d swapped %d cells, %.1f ps setup, %.0f ps total" $round \
        [expr {min([dict size $candidates], $room)}] [checked_worst_slack] [total_negative_slack -max]]
}

balance_macro_clocks last $macro_table
close $macro_table
puts [format "eco: after the last macro clock step %.1f ps setup, %.0f ps total" [checked_worst_slack] [total_negative_slack -max]]
puts "eco: $full_updates full timing updates after readings 50 ps under the start"

write_db $flow_build/5_eco_setup.odb

# One Tcl list a line, so that the backslashes of escaped names survive the FF sessions' reading.
set table [open $flow_build/eco_swaps.txt w]
dict for {name entry} $swaps {
    lassign $entry old kind
    puts $table [list $name $old [[[$block findInst $name] getMaster] getName] $kind]
}
close $table

set summary [open $flow_build/eco_summary.txt w]
puts $summary [format "before_worst_slack_ps %.1f" $before_setup]
puts $summary [format "before_tns_ps %.0f" $before_tns]
sta::delays_invalid
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.0f" [total_negative_slack -max]]
foreach kind {macro_clock leaf path hold} {
    puts $summary "swapped_$kind [llength [lsearch -all -index 1 [dict values $swaps] $kind]]"
}
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $summary
puts [exec cat $flow_build/eco_summary.txt]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end > $flow_build/eco_after.txt
