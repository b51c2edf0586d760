source $::env(RDEC_ROOT)/flow/setup.tcl
source $::env(RDEC_ROOT)/flow/mode_timing.tcl
source $::env(RDEC_ROOT)/flow/eco_common.tcl

# HOLD AT FF AFTER THE ECO
# One session a mode (ECO_MODE func, then shift), each reading the database that the one
# before wrote. The extraction rules have a single model, so the SS extraction serves FF too.
# Each session undoes the setup swaps that cost hold, and then slows a cell on each path that
# routing left short of hold.
set mode $::env(ECO_MODE)
open_stage $::env(ECO_INPUT) -corners {FF}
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

# A swap's hold is the worst hold slack on its data pins, inputs and output, so that a
# flip-flop counts the paths it ends as well as those it starts, or for a clock buffer, over
# the data inputs of the registers and macros that it clocks.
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
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
        if {[string is double -strict $value] && $value < $worst} { set worst $value }
    }
    return $worst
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

# HOLD MISSES FROM ROUTING
# Hold that the global-route estimate left and the extracted wires miss (run 10: -1.4 ps at FF
# in both modes, where the FF sessions at global route had left 19.0 ps or more) is mended by
# flavour too: each endpoint under 0.5 ps gets one data cell on its worst hold path slowed by a
# step (SLVT to LVT, LVT to RVT), nearest the endpoint first, in up to 3 rounds. A cell is not
# slowed where its functional setup is tight: the functional session lists every cell whose
# output has less than 60 ps of setup on late data paths derated towards SS (mode_timing.tcl),
# and both sessions leave those alone, since a step costs a few picoseconds at SS.
# A scan hop has no data cell when its order keeps it free of hold buffers, so on a scan input
# the launching flip-flop itself may be slowed, where neither its output nor its data input is
# on the tight list.
set tight_file $flow_build/eco_setup_tight.txt
if {$mode eq "func"} {
    guard_setup_at_fast_corner $flow_build/grt_guard_paths.txt
    set tight [open $tight_file w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp {_ASAP7_75t_(L|SL)$} [$master getName]]} continue
        set output ""
        foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm } }
        if {$output eq ""} continue
        set value [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_max]
        if {[string match SDF* [$master getName]]} {
            set data [get_property [get_pins [$inst getName]/D] slack_max]
            if {[string is double -strict $data] && $data < $value} { set value $data }
        }
        if {[string is double -strict $value] && $value < 60.0} { puts $tight [$inst getName] }
    }
    close $tight
}
set tight {}
set file [open $tight_file]
foreach name [split [string trim [read $file]] \n] { dict set tight $name 1 }
close $file

set slowed {}
for {set round 1} {$round <= 3} {incr round} {
    set misses [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0.5]
    if {[llength $misses] == 0} break
    set count 0
    foreach path_end $misses {
        set points [lreverse [get_property $path_end points]]
        foreach point [lrange $points 1 end-1] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set pin_name [get_full_name $pin]
            set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
            if {$inst eq "NULL" || [dict exists $tight [$inst getName]]} continue
            set master_name [[$inst getMaster] getName]
            set scan_hop [string match */SI [get_full_name [get_property $path_end endpoint]]]
            if {[regexp {^(DFF|ICG)} $master_name] || [regexp {^(clkbuf|delaybuf|macro_clock)} [$inst getName]]} continue
            if {[string match SDF* $master_name] && !$scan_hop} continue
            set slower [dict get {SL L L R R {}} [flavour $inst]]
            if {$slower eq ""} continue
            set master [twin $master_name $slower]
            if {$master eq ""} continue
            $inst swapMaster $master
            lappend slowed [list [$inst getName] $master_name [$master getName] [get_full_name [get_property $path_end endpoint]]]
            incr count
            break
        }
    }
    puts [format "eco_hold: hold round %d slowed %d cells for %d misses, worst hold %.1f ps" $round $count [llength $misses] [worst_slack -min]]
    if {$count == 0} break
}
# ENDPOINTS LEFT FOR HOLD BUFFERS
# What a flavour step cannot mend is listed for the routed session (eco_slew.tcl), which puts
# delay buffers before each listed pin (eco_hold_buffers.tcl). In run 36 the 14 endpoints left
# at -6.0 ps at FF in both modes were all behind hold buffers already in RVT, or behind a
# flip-flop on the tight list. The list takes every endpoint under 8 ps, since the routed
# session then routes every net again on its guides, which moves hold by a few picoseconds.
set short [open $flow_build/eco_hold_short_$mode.txt w]
foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 8.0] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {[string first / $endpoint] < 0} {
        error "eco_hold: hold under 8 ps at port $endpoint; a port is not mended here"
    }
    puts $short [format "%s %.2f" $endpoint [get_property $path_end slack]]
}
close $short

set table [open $flow_build/eco_slowed_$mode.txt w]
foreach entry $slowed { puts $table [join $entry " "] }
close $table

set table [open $flow_build/eco_undone_$mode.txt w]
foreach entry $undone { puts $table [format "%s %s %s %.1f" {*}$entry] }
close $table
set file [open $flow_build/eco_summary.txt a]
puts $file [format "undone_%s %d" $mode [llength $undone]]
puts $file [format "slowed_%s %d" $mode [llength $slowed]]
puts $file [format "worst_hold_%s_ps %.1f" $mode [worst_slack -min]]
close $file
puts "eco_hold: $mode, [llength $undone] swaps undone, worst hold [format %.1f [worst_slack -min]] ps"

write_db $::env(ECO_OUTPUT)
