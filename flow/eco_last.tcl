source $::env(RDEC_ROOT)/flow/setup.tcl
source $::env(RDEC_ROOT)/flow/mode_timing.tcl
source $::env(RDEC_ROOT)/flow/eco_common.tcl

open_stage $flow_build/5_eco_last_input.odb -corners {SS} -block -db
read_spef $flow_build/eco_last_SS.spef
read_mode_sdc func

# LAST SETUP SWAPS
# Each endpoint under the margin gets the cells of its worst path swapped to their SLVT twin one
# at a time, from the endpoint back, until it meets the margin. The clock tree, clock gates,
# macros and SLVT cells are left alone. The FF sessions that follow fail the stage if hold
# falls under zero in either mode.
set margin 1.0
set swapped {}
set before [worst_slack -max]

# The endpoints are read before any swap: a swap frees the timer's path ends, and reading one
# found before it crashed the session in run 36 (an assertion in sta::Properties::getProperty).
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max [expr {$margin / 1000.0}]] {
    lappend endpoints [get_full_name [get_property $path_end endpoint]]
}
foreach endpoint_name $endpoints {
    set endpoint [get_pins -quiet $endpoint_name]
    if {$endpoint eq ""} { set endpoint [get_ports $endpoint_name] }
    set path_end [lindex [find_timing_paths -path_delay max -to $endpoint] 0]
    if {[get_property $path_end slack] >= $margin} continue
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [lsearch -exact $cells $inst] >= 0} continue
        set name [$inst getName]
        if {[regexp {^(clkbuf|delaybuf|macro_clock|scan_en)} $name] || [string match *_delay_* $name]} continue
        set master_name [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $master_name] || [regexp {^ICG} $master_name] || [flavour $inst] eq "SL"} continue
        lappend cells $inst
    }
    foreach inst [lreverse $cells] {
        set slack [get_property [lindex [find_timing_paths -path_delay max -to $endpoint] 0] slack]
        if {$slack >= $margin} break
        set master [twin [[$inst getMaster] getName] SL]
        if {$master eq ""} continue
        lappend swapped [list [$inst getName] [[$inst getMaster] getName] [$master getName]]
        $inst swapMaster $master
    }
    set slack [get_property [lindex [find_timing_paths -path_delay max -to $endpoint] 0] slack]
    puts [format "eco_last: %s at %.1f ps" [get_full_name $endpoint] $slack]
}

set table [open $flow_build/eco_last_swaps.txt w]
foreach entry $swapped { puts $table $entry }
close $table
puts [format "eco_last: %d cells swapped, worst setup %.1f ps before and %.1f ps after" [llength $swapped] $before [worst_slack -max]]
write_db $flow_build/5_eco_last_setup.odb
