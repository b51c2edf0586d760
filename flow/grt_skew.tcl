source $::env(RDEC_ROOT)/flow/setup.tcl
source $::env(RDEC_ROOT)/flow/mode_timing.tcl

# A session of its own ahead of global routing, with wires estimated from placement as in the
# tree stage: delay buffers placed by odb during the global-route session left it with
# inconsistent parasitics (EST-0104 at the next repair_design).
open_stage $flow_build/5_cts.odb -corners {SS}
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
estimate_parasitics -placement
read_mode_sdc func
puts [format "grt_skew: before %.1f ps setup, %.0f ps total, %.1f ps hold" [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# USEFUL SKEW ON LEAVES
# In run 09 the failing setup endpoints at sign-off sat on 170 leaves of clk, and on most of
# them the paths that their registers start had 150 to 250 ps to spare (the entropy decoder's
# neighbour columns, 332 ps at SS against a mean of 385). Each leaf of the ungated tree
# (clkbuf_leaf_*_clk_regs) whose registers end paths more than 10 ps short gets one delay
# buffer ahead of it (BUFx12, about 21 ps at SS) when the paths that they start keep 40 ps
# after it and their inputs have 30 ps of hold at SS before it. The buffer costs about 9 ps of
# hold at FF, which the hold repair at FF restores where setup allows (grt_fast.tcl). The
# repair that follows sees the new arrivals. Every leaf with a register more than 10 ps short
# is listed in grt_skew.txt, delayed or not.
set skewed {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_clk_regs [$inst getName]]} continue
    set sinks [clock_sinks $inst]
    if {[llength $sinks] == 0} continue
    set setup_in [sink_slack $sinks setup_in]
    set setup_out [sink_slack $sinks setup_out]
    if {$setup_in >= -10.0} continue
    set hold_in [sink_slack $sinks hold_in]
    lappend skewed [list $inst $setup_in $setup_out $hold_in [expr {$setup_out > 61.0 && $hold_in > 30.0}]]
}
set table [open $flow_build/grt_skew.txt w]
puts $table [format "%-32s %8s %8s %8s %8s" leaf setup_in setup_out hold_in delayed]
set delayed 0
foreach entry $skewed {
    lassign $entry inst setup_in setup_out hold_in delay
    if {$delay} {
        delay_ahead $inst BUFx12_ASAP7_75t_L [$inst getName]_skew
        incr delayed
    }
    puts $table [format "%-32s %8.1f %8.1f %8.1f %8s" [$inst getName] $setup_in $setup_out $hold_in [expr {$delay ? "yes" : "no"}]]
}
close $table
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "grt_skew: %d of %d leaves delayed, %.1f ps setup, %.0f ps total, %.1f ps hold" $delayed [llength $skewed] \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

write_db $flow_build/5_grt_skew.odb
