source $::env(RDEC_ROOT)/flow/setup.tcl
source $::env(RDEC_ROOT)/flow/mode_timing.tcl

# HOLD GUARD OF THE ECO AT FF
# One session a mode (ECO_MODE func, then shift), each reading the database that the one
# before wrote. The extraction rules have a single model, so the SS extraction serves FF too.
set mode $::env(ECO_MODE)
read_db $::env(ECO_INPUT)
read_corners {FF}
set_flow_rc
read_spef $flow_build/eco_SS.spef
read_mode_sdc $mode
set block [ord::get_db_block]
set db [ord::get_db]

# SWAPS STILL IN PLACE
set swaps {}
set file [open $flow_build/eco_swaps.txt]
foreach line [split [string trim [read $file]] \n] {
    lassign $line name old new kind
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco_hold: no instance $name" }
    if {[[$inst getMaster] getName] eq $new} { dict set swaps $name [list $inst $old $kind] }
}
close $file
puts "eco_hold: $mode, [dict size $swaps] swaps in place, worst hold [format %.1f [worst_slack -min]] ps"

# A swap's hold is the worst hold slack through its output, or for a clock buffer, over the
# data inputs of the registers and macros that it clocks.
proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [get_pins [$inst getName]/[[$iterm getMTerm] getName]] }
    }
    error "eco_hold: [$inst getName] has no output"
}
proc guard_slack {inst kind} {
    if {$kind in {macro_clock leaf}} {
        return [sink_slack [clock_sinks $inst] hold_in]
    }
    set value [get_property [output_pin $inst] slack_min]
    return [expr {[string is double -strict $value] ? $value : 1e30}]
}

# UNDO
# Each round undoes, for each endpoint under the margin, the one swap on its path with the
# least hold, and then times again, since the buffers of one chain share one path.
set margin 5.0
set undone {}
for {set round 1} {$round <= 50} {incr round} {
    set short {}
    dict for {name entry} $swaps {
        lassign $entry inst old kind
        set slack [guard_slack $inst $kind]
        if {$slack < $margin} { lappend short [list $slack $name] }
    }
    if {[llength $short] == 0} break
    set ends {}
    foreach entry [lsort -real -index 0 $short] {
        lassign $entry slack name
        lassign [dict get $swaps $name] inst old kind
        set end $name
        if {$kind ni {macro_clock leaf}} {
            set path_end [lindex [find_timing_paths -path_delay min -through [output_pin $inst]] 0]
            if {$path_end ne ""} { set end [get_full_name [get_property $path_end endpoint]] }
        }
        if {[dict exists $ends $end]} continue
        dict set ends $end 1
        $inst swapMaster [$db findMaster $old]
        dict unset swaps $name
        lappend undone [list $name $old $kind $slack]
    }
    puts [format "eco_hold: round %d undid %d swaps, worst hold %.1f ps" $round [dict size $ends] [worst_slack -min]]
}

set table [open $flow_build/eco_undone_$mode.txt w]
foreach entry $undone { puts $table [format "%s %s %s %.1f" {*}$entry] }
close $table
set file [open $flow_build/eco_summary.txt a]
puts $file [format "undone_%s %d" $mode [llength $undone]]
puts $file [format "worst_hold_%s_ps %.1f" $mode [worst_slack -min]]
close $file
puts "eco_hold: $mode, [llength $undone] swaps undone, worst hold [format %.1f [worst_slack -min]] ps"

write_db $::env(ECO_OUTPUT)
