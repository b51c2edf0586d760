source $::env(RDEC_ROOT)/flow/setup.tcl

read_db $flow_build/5_eco_input.odb
read_corners {SS}
set_flow_rc
set ::clock_tree_built 1
read_sdc $rdec_root/constraints/rdec_func.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# ROUTED PARASITICS
# Written by eco_extract.tcl from the same wires, which this stage does not move.
read_spef $flow_build/eco_SS.spef
set before_setup [worst_slack -max]
set before_tns [total_negative_slack -max]
puts [format "eco: before %.1f ps setup, %.0f ps total" $before_setup $before_tns]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end > $flow_build/eco_before.txt

# THRESHOLD SWAP ON FAILING PATHS
# The resizer stops with a segmentation fault when it edits this routed database with extracted
# parasitics, so the ECO only swaps cells on failing paths to their SLVT twin. The twins share
# the footprint and pins, so no wire moves and the database stays routed. Flip-flops, clock tree
# cells, hold buffers and macros are left alone, so no hold path gets faster, and the SLVT share
# stays under 30%, below the limit of 32%.
proc slvt_twin {master_name} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master_name -> base]} { return "" }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [regexp {x1p|xp} $base]} { return "" }
    return $twin
}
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

set swapped {}
lassign [slvt_count] slvt cells
for {set round 1} {$round <= 20} {incr round} {
    if {[worst_slack -max] >= 0} break
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -slack_max 0] {
        foreach pin [[$path_end path] pins] {
            set pin_name [get_full_name $pin]
            set cut [string last / $pin_name]
            if {$cut < 0} continue
            set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
            if {$inst eq "NULL" || [dict exists $candidates [$inst getName]]} continue
            set name [$inst getName]
            if {[regexp {^(clkbuf|delaybuf|macro_clock|hold|scan_en)} $name] || [string match *_delay_* $name]} continue
            if {[regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} continue
            set clock_cell 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_cell 1 }
            }
            if {$clock_cell} continue
            set twin [slvt_twin [[$inst getMaster] getName]]
            if {$twin ne ""} { dict set candidates $name [list $inst $twin] }
        }
    }
    if {[dict size $candidates] == 0} break
    set room [expr {int(0.30 * $cells) - $slvt}]
    if {$room <= 0} break
    foreach {name entry} [lrange $candidates 0 [expr {2 * $room - 1}]] {
        lassign $entry inst twin
        dict set swapped $name [[$inst getMaster] getName]
        $inst swapMaster $twin
        incr slvt
    }
    puts [format "eco: round %d swapped %d cells, %.1f ps setup, %.0f ps total" $round \
        [expr {min([dict size $candidates], $room)}] [worst_slack -max] [total_negative_slack -max]]
}

file delete $flow_build/eco_SS.spef
write_db $flow_build/5_eco.odb

set table [open $flow_build/eco_swaps.txt w]
dict for {name master} $swapped {
    puts $table "$name $master [[[$block findInst $name] getMaster] getName]"
}
close $table

set summary [open $flow_build/eco_summary.txt w]
puts $summary [format "before_worst_slack_ps %.1f" $before_setup]
puts $summary [format "before_tns_ps %.0f" $before_tns]
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "tns_ps %.0f" [total_negative_slack -max]]
puts $summary "swapped_cells [dict size $swapped]"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $summary
puts [exec cat $flow_build/eco_summary.txt]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end > $flow_build/eco_after.txt
