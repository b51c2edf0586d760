source $::env(RDEC_ROOT)/flow/setup.tcl
source $::env(RDEC_ROOT)/flow/mode_timing.tcl
source $::env(RDEC_ROOT)/eco/return_common.tcl

file mkdir $flow_build
open_stage $::env(ECO_START) -corners {SS FF} -block -db
set dbu [$block getDbUnitsPerMicron]
set objects [return_eco_objects]

# NEW REGISTER NAME
# The patched synthesis names the register, so that the equivalence check pairs it with this one.
set file [open $::env(ECO_SYNTH)]
set netlist [read $file]
close $file
if {![regexp {\n\s*DFF\w+\s+\\(entropy\.chunk_taken\$\S*)\s*\(\s*\.CLK\(clk\)} $netlist -> register_name]} {
    error "eco: the patched netlist has no entropy.chunk_taken register on clk"
}
unset netlist
puts "eco: new register $register_name"

# CELL AND NET HELPERS
set added {}
proc add_cell {master_name name x y} {
    global block db dbu added
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend added $inst
    return $inst
}

proc add_net {name} {
    global block
    return [odb::dbNet_create $block $name]
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [[$inst getMaster] getName] has no pin $pin" }
    $iterm connect $net
}

# The mean place of the pins of a list of nets, in microns.
proc centre {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [inst_xy $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# CLOCK LEAF
# The register sits on return_valid's leaf: the patched RTL clocks it from clk without a gate,
# so the leaf must reach the clk port through buffers and inverters only.
set return_valid [dict get $objects return_valid]
set leaf [pin_net $return_valid CLK]
set net $leaf
while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { error "eco: clock net [$net getName] has no driver" }
    set driver_master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|CKBUF)} $driver_master]} {
        error "eco: [$leaf getName] passes $driver_master ([[$driver getInst] getName]) on its way to clk"
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    set net $input
}
if {[[lindex [$net getBTerms] 0] getName] ne "clk"} { error "eco: [$leaf getName] does not come from clk" }
puts "eco: clock leaf [$leaf getName], ungated from clk"

# NEW REGISTER AND ITS NEXT STATE
# chunk_taken' = !rst & !(prs_ad_valid & ad_ready) & (chunk_taken | chunk_take), with chunk_take
# read as chunk[0]'s D against its Q. The register keeps only QN, like every scan flip-flop.
lassign [inst_xy $return_valid] valid_x valid_y
set register [add_cell [[$return_valid getMaster] getName] $register_name [expr {$valid_x + 1.0}] $valid_y]
set taken_n [add_net return_eco_taken_n]
set taken_next [add_net return_eco_taken_next]
attach $register QN $taken_n
attach $register D $taken_next
attach $register CLK $leaf
attach $register SE [pin_net $return_valid SE]

set chunk [dict get $objects chunk]
lassign [inst_xy $chunk] chunk_x chunk_y
set take_n_gate [add_cell XOR2x1_ASAP7_75t_R return_eco_take_n $chunk_x [expr {$chunk_y + 1.0}]]
set take_n [add_net return_eco_take_n_net]
attach $take_n_gate A [pin_net $chunk D]
attach $take_n_gate B [pin_net $chunk QN]
attach $take_n_gate Y $take_n

set next_gate [add_cell AOI221x1_ASAP7_75t_R return_eco_taken_next $valid_x [expr {$valid_y + 1.0}]]
attach $next_gate A1 [nearest_net [dict get $objects valid_tree] $valid_x $valid_y]
attach $next_gate A2 [dict get $objects ready_net]
attach $next_gate B1 $taken_n
attach $next_gate B2 $take_n
attach $next_gate C [nearest_net [dict get $objects reset_tree] $valid_x $valid_y]
attach $next_gate Y $taken_next

# RETURN SELECT
# sel = !chunk_taken & !return_valid & return_valid's D, which is return_load out of reset.
# Each group of return bits gets its own NAND3 at the centre of its flip-flops.
# The select gates are NAND3x2 in SLVT, and the low group's bit cells SLVT too: on release 1.3's
# base the path into return_valid's D, which the select reads, leaves so little that with
# NAND3x1 and the bit cells in RVT (release 1.2's choice) the low bits missed setup at SS by
# 6.2 ps at sign-off (run 25), behind a NAND3x1 driving 14 pins at 235 ps of slew. Those bits
# kept 41.9 ps or more of hold at FF with the slower cells.
set groups [dict create low {0 6} high {7 19}]
dict for {group range} $groups {
    lassign $range first last
    set flops {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend flops [dict get $objects return_bit_$bit] }
    lassign [centre $flops] x y
    set gate [add_cell NAND3x2_ASAP7_75t_SL return_eco_select_$group $x $y]
    set select_n($group) [add_net return_eco_select_${group}_n]
    attach $gate A $taken_n
    attach $gate B [pin_net $return_valid QN]
    attach $gate C [pin_net $return_valid D]
    attach $gate Y $select_n($group)
    puts [format "eco: select %s for bits %d to %d at %.2f %.2f" $group $first $last $x $y]
}

# RETURN BITS
# Bits 0 to 6 take ad_bitpos while sel is high, bits 7 to 19 take 0.
for {set bit 0} {$bit < 20} {incr bit} {
    set flop [dict get $objects return_bit_$bit]
    lassign [inst_xy $flop] x y
    set old [pin_net $flop D]
    set new [add_net return_eco_bit_${bit}_d]
    set group [expr {$bit < 7 ? "low" : "high"}]
    [$flop findITerm D] disconnect
    attach $flop D $new
    if {$bit < 7} {
        set start [add_net return_eco_start_$bit]
        set pick [add_cell NOR2x1_ASAP7_75t_SL return_eco_start_$bit $x [expr {$y + 1.0}]]
        attach $pick A $select_n($group)
        attach $pick B [pin_net [dict get $objects start_bit_$bit] QN]
        attach $pick Y $start
        set merge [add_cell AO21x1_ASAP7_75t_SL return_eco_bit_$bit $x [expr {$y - 1.0}]]
        attach $merge A1 $select_n($group)
        attach $merge A2 $old
        attach $merge B $start
        attach $merge Y $new
    } else {
        set merge [add_cell AND2x2_ASAP7_75t_R return_eco_bit_$bit $x [expr {$y + 1.0}]]
        attach $merge A $select_n($group)
        attach $merge B $old
        attach $merge Y $new
    }
}

# SCAN CHAIN
# The register follows return_valid in its chain, and the stage after it, or the chain's
# scan_out port where return_valid ends the chain, shifts from its QN. The chain order is the
# one that the base flow laid on the clock tree (scan_order.txt).
set chains_in [open $::env(ECO_BASE_BUILD)/scan_order.txt]
set lines [split [string trim [read $chains_in]] \n]
close $chains_in
set valid_name [$return_valid getName]
set chain_lines {}
set inserted 0
set next_name ""
foreach line $lines {
    if {[string match "#*" $line]} { lappend chain_lines $line; continue }
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} { error "eco: unread chain line: $line" }
    if {$inserted && $chain == $inserted_chain} {
        if {$position == $inserted_position} { set next_name $name }
        set position [expr {$position + 1}]
    }
    lappend chain_lines "$chain $position $name"
    if {$name eq $valid_name} {
        set inserted 1
        set inserted_chain $chain
        set inserted_position [expr {$position + 1}]
        lappend chain_lines "$chain $inserted_position $register_name"
    }
}
if {!$inserted} { error "eco: $valid_name is in no chain" }
if {$next_name ne ""} {
    set next_flop [$block findInst $next_name]
    set next_term [$next_flop findITerm SI]
} else {
    set next_name "scan_out\[$inserted_chain\]"
    set next_term [$block findBTerm $next_name]
}
# Hold buffers on the shift path, which the flow put there for the hop from return_valid's
# leaf to the next stage's, stay on that hop: the new register, on return_valid's leaf, takes
# the net in front of them, and the first of them takes the register's QN. A buffer that also
# drives other loads stays where it is, and the register takes the net after it.
set shift_net [$next_term getNet]
if {$shift_net eq "NULL" || [lsearch -exact [buffer_tree [pin_net $return_valid QN]] $shift_net] < 0} {
    error "eco: $next_name does not shift from $valid_name"
}
set tap $shift_net
set first_hold ""
while {1} {
    set driver [net_driver $tap]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} break
    set loads 0
    foreach iterm [$tap getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads + [llength [$tap getBTerms]] != 1} break
    set first_hold $inst
    set tap [pin_net $inst A]
}
attach $register SI $tap
if {$first_hold ne ""} {
    [$first_hold findITerm A] disconnect
    attach $first_hold A $taken_n
    puts "eco: the hold buffers from [$first_hold getName] on stay ahead of $next_name"
} else {
    $next_term disconnect
    $next_term connect $taken_n
}
set chains_out [open $flow_build/scan_chains.txt w]
puts $chains_out [join $chain_lines \n]
close $chains_out
puts "eco: chain $inserted_chain, $register_name at position $inserted_position, ahead of $next_name"

# PLACEMENT
# Every start cell is locked, so only the new cells move to legal sites.
set locked [lock_start_cells $added]
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect
check_placement -verbose

# NEW ENDPOINTS AND CELLS
# The later sessions read these lists: each timing session starts from the written database,
# since the timer does not follow new cells into an SDC read afterwards.
set table [open $flow_build/eco_endpoints.txt w]
puts $table "[$register getName]/D"
puts $table "[$register getName]/SI"
if {[info exists next_flop]} { puts $table "[$next_flop getName]/SI" }
for {set bit 0} {$bit < 20} {incr bit} { puts $table "[[dict get $objects return_bit_$bit] getName]/D" }
close $table
set table [open $flow_build/eco_added.txt w]
foreach inst $added { puts $table [$inst getName] }
close $table

write_db $flow_build/5_eco_edit.odb
