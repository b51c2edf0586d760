source $::env(RDEC_ROOT)/flow/setup.tcl
source $::env(RDEC_ROOT)/flow/mode_timing.tcl
source $::env(RDEC_ROOT)/eco/return_common.tcl

# HOLD ON THE NEW PATHS
# One session a mode (ECO_MODE), at FF on placement parasitics, with the flow's hold margins at
# global routing, 20 ps on data inputs and 10 ps on scan inputs. An endpoint short of its margin
# gets a buffer in front of its pin alone, up to three.
set mode $::env(ECO_MODE)
open_stage $::env(ECO_INPUT) -corners {FF} -block -db
estimate_parasitics -placement
read_mode_sdc $mode

set added {}
foreach name [read_list $flow_build/eco_added.txt] { lappend added [$block findInst $name] }
set index [llength [lsearch -all [read_list $flow_build/eco_added.txt] return_eco_hold_*]]
set report [open $flow_build/eco_hold_$mode.txt w]
foreach endpoint [read_list $flow_build/eco_endpoints.txt] {
    set pin [get_pins $endpoint]
    if {[llength $pin] != 1} { error "eco: no pin $endpoint" }
    set hold_margin [expr {[string match */SI $endpoint] ? 10.0 : 20.0}]
    for {set step 0} {$step < 3} {incr step} {
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack]} { error "eco: $endpoint is not timed for hold in $mode" }
        if {$slack >= $hold_margin} break
        lassign [inst_xy [$block findInst [file dirname $endpoint]]] x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -location [list $x [expr {$y + 1.0}]] \
            -buffer_name return_eco_hold_$index -net_name return_eco_hold_${index}_net
        set buffer [$block findInst return_eco_hold_$index]
        lappend added $buffer
        set locked [lock_start_cells $added]
        detailed_placement
        foreach inst $locked { $inst setPlacementStatus PLACED }
        estimate_parasitics -placement
        puts $report [format "%-48s %8.1f ps, buffer return_eco_hold_%d" $endpoint $slack $index]
        incr index
    }
    puts $report [format "%-48s %8.1f ps" $endpoint [get_property $pin slack_min]]
}
close $report

set table [open $flow_build/eco_added.txt w]
foreach inst $added { puts $table [$inst getName] }
close $table
global_connect
write_db $::env(ECO_OUTPUT)
