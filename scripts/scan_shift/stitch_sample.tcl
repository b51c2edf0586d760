# Stand-in for the flow's stitching, to test the shift check on a scan-swapped database before
# placement exists. Flops are chained in name order, not by location.

read_db $::env(SAMPLE_INPUT)
set block [ord::get_db_block]
set chain_count 16

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
        lappend flops [$inst getName]
    }
}
set flops [lsort -dictionary $flops]
puts "stitch_sample: [llength $flops] scan flops"

# STITCH
set chains [open $::env(SAMPLE_CHAINS) w]
set per_chain [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_net_$chain"]
        $scan_in connect $previous
    }

    set position 0
    foreach name $members {
        set inst [$block findInst $name]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_$name"]
            [$inst findITerm QN] connect $previous
        }
        puts $chains "$chain $position $name"
        incr position
    }

    # The port keeps its net, so the old driver is cut off and a buffer takes the chain's end.
    set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$scan_out getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $scan_out
}
close $chains

write_verilog $::env(SAMPLE_NETLIST)
