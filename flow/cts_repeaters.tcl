source $::env(RDEC_ROOT)/flow/setup.tcl
source $::env(RDEC_ROOT)/flow/clock_slew.tcl

open_stage $flow_build/5_cts_tree.odb -corners {SS}
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $rdec_root/constraints/rdec_func.sdc
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# REPEATERS ON LONG CLOCK NETS
# Feeding late leaves from one level higher (cts.tcl) loads the upper net with their wires: in
# run 33, 23 late leaves under clkbuf_6_59__f_clk_regs went onto clknet_5_29_0_clk_regs, whose
# driver stood 120 to 154 um away, and it reached them with 300 ps of slew at SS with wires
# estimated on M5, 339 ps with the global route's wires and 343 ps extracted, over the Liberty
# limit of 320 ps. Each clock net with an input pin over 250 ps here gets a BUFx12 at the centre
# of its far loads (those more than half the farthest load's distance away), which then drives
# them, so that the long wire carries one load. On run 33's tree that gave 95 ps on the long net
# and 54 ps behind the repeater; halfway along the wire the repeater fell on a macro and was
# legalized away from both. The next session (cts_repair.tcl) stops on a clock pin still over 250 ps.
set repeaters 0
foreach net [clock_nets_over $clock_slew_limit] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "cts_repeaters: clock net [$net getName] over [format %.0f $clock_slew_limit] ps has no driver" }
    lassign [$driver getAvgXY] found driver_x driver_y
    set loads {}
    set farthest 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        lappend loads [list $iterm $x $y $distance]
        if {$distance > $farthest} { set farthest $distance }
    }
    set far {}
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign $load iterm x y distance
        if {$distance <= $farthest / 2} continue
        lappend far $iterm
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $far]}]
    set y [expr {$sum_y / [llength $far]}]
    set name clock_repeater_$repeaters
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set repeated [odb::dbNet_create $block ${name}_clk]
    $repeated setSigType CLOCK
    [$buffer findITerm Y] connect $repeated
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $repeated
    }
    puts [format "cts_repeaters: %s repeated at %.1f %.1f um for %d of its %d loads, the farthest %.1f um from its driver" \
        [$net getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $far] [llength $loads] [expr {$farthest / 1000.0}]]
    incr repeaters
}
if {$repeaters} {
    detailed_placement
}
puts "cts_repeaters: $repeaters clock nets repeated"

write_db $flow_build/5_cts_repeated.odb
