source $::env(RDEC_ROOT)/flow/setup.tcl

# CHAINS AGAIN ON THE CLOCK TREE
# Reads the useful-skew session's database and the order that flow/scan_order.py wrote from
# the tree's arrivals (scan_order.txt), joins every scan input to the flip-flop before it in
# that order (or to its chain's scan_in port buffer), and every scan_out port buffer to its
# chain's last flip-flop. Buffers left driving nothing, such as the tree repair's hold buffers that fed only
# scan inputs of the old order, are removed with their nets, and their inputs' drivers are
# looked at again. No cell moves, and the hold repairs that follow see the new order.
open_stage $flow_build/5_grt_skew.odb -block
set chain_count 16

set file [open $flow_build/scan_order.txt]
set chains {}
foreach line [split [string trim [read $file]] \n] {
    if {[string match "#*" $line]} continue
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} { error "scan_restitch: unread line: $line" }
    if {$position != [llength [expr {[dict exists $chains $chain] ? [dict get $chains $chain] : {}}]]} {
        error "scan_restitch: chain $chain position $position out of order"
    }
    dict lappend chains $chain $name
}
close $file
if {[dict size $chains] != $chain_count} { error "scan_restitch: [dict size $chains] chains in scan_order.txt" }

set flop_count 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr flop_count }
}
set listed 0
dict for {chain names} $chains { incr listed [llength $names] }
if {$listed != $flop_count} { error "scan_restitch: $listed flip-flops in the order, $flop_count in the database" }

# PORT BUFFERS
# Placement put a buffer behind every input port and ahead of every output port (buffer_ports),
# and the chains keep them: a chain starts on the output of scan_in's buffer and ends on the
# input of scan_out's. At the input, any hold buffers between the port and its buffer, or after
# it on the way to the first scan input, stay in front of the chain.
proc behind_port_buffer {net} {
    set passed 0
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
        set output [[[lindex $loads 0] getInst] findITerm Y]
        if {[$output getNet] eq "NULL"} break
        set net [$output getNet]
        incr passed
    }
    if {!$passed} { error "scan_restitch: [$net getName] feeds no port buffer" }
    return $net
}
proc port_buffer_input {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { error "scan_restitch: [$bterm getName] has no net" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan_restitch: [$bterm getName] is not driven by a port buffer"
    }
    return [[$driver getInst] findITerm A]
}

# SHIFT TAPS
# Placement's setup repair saw the chains it was given, and on some flip-flops it put the
# scan input behind a buffer of its own to keep that load off a critical output (run 21:
# entropy.arith.range[1], 9 ps slower at QN when the next scan input hung on it directly). Each
# flip-flop's next stage therefore takes the net that fed its old next stage, back through any
# hold buffers, which the repairs after the order set again where needed.
proc shift_tap {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $net }
        set inst [$driver getInst]
        if {![string match hold* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
}
proc shift_source {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} { return [$inst getName] }
        if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
}
set taps {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set si_net [[$inst findITerm SI] getNet]
    if {$si_net eq "NULL"} continue
    set source [shift_source $si_net]
    if {$source ne ""} { dict set taps $source [shift_tap $si_net] }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end_net [[port_buffer_input [$block findBTerm "scan_out\[$chain\]"]] getNet]
    set source [shift_source $end_net]
    if {$source ne ""} { dict set taps $source [shift_tap $end_net] }
}

# Every net that fed a scan input or a scan_out port before, to be looked at for dead drivers.
set old_nets {}
set rewired 0
# Puts an input pin on a net, noting the net it leaves so that dead buffers can be found later.
proc reconnect {iterm net} {
    global old_nets rewired
    set old [$iterm getNet]
    if {$old eq $net} { return }
    if {$old ne "NULL"} { dict set old_nets [$old getName] $old }
    $iterm disconnect
    $iterm connect $net
    incr rewired
}
dict for {chain names} $chains {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} { error "scan_restitch: scan_in\[$chain\] has no net" }
    # The chain starts behind the port's input buffer.
    set previous [behind_port_buffer $previous]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "scan_restitch: no instance $name" }
        if {![string match SDF* [[$inst getMaster] getName]]} { error "scan_restitch: $name is not a scan flip-flop" }
        reconnect [$inst findITerm SI] $previous
        if {[dict exists $taps $name]} {
            set previous [dict get $taps $name]
        } else {
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "${name}_scan_out"]
                $output connect $previous
            }
        }
    }
    # The chain ends on the input of the port's output buffer.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    reconnect [port_buffer_input $out_port] $previous
}

# DEAD BUFFERS
# A buffer or inverter whose output net has no load and no port is removed with that net; the
# net that fed it is then looked at in turn.
proc has_load {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}
set removed {}
# Nets are queued by name, since one may be queued twice and be gone the second time.
set queue [dict keys $old_nets]
while {[llength $queue]} {
    set queue [lassign $queue net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [has_load $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set input [$inst findITerm A]
    set feed [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$feed ne "NULL"} { lappend queue [$feed getName] }
}

set listing [open $flow_build/scan_restitch_removed.txt w]
puts $listing "# generated by flow/scan_restitch.tcl: cells left driving nothing by the new order, removed"
foreach entry $removed { puts $listing $entry }
close $listing
puts "scan_restitch: $listed flip-flops on $chain_count chains, $rewired scan inputs and outputs joined anew, [llength $removed] dead buffers removed"

write_db $flow_build/5_scan.odb
