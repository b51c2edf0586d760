source $::env(RDEC_ROOT)/flow/setup.tcl
source $::env(RDEC_ROOT)/eco/return_common.tcl
source $::env(RDEC_ROOT)/flow/route_retry.tcl

# ROUTING
# Only the nets whose pins changed are routed again; every other wire stays as the release left it.
open_stage $flow_build/5_eco_shift.odb -block -db
set added {}
foreach name [read_list $flow_build/eco_added.txt] { lappend added [$block findInst $name] }
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched $net }
    }
}
foreach endpoint [read_list $flow_build/eco_endpoints.txt] {
    set inst [$block findInst [file dirname $endpoint]]
    lappend touched [pin_net $inst [file tail $endpoint]]
}
set touched [lsort -unique $touched]

set locked [lock_start_cells $added]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -start_incremental
# The router takes up only nets made or changed inside the incremental window. A new net has no
# wire to destroy, so it is made again there under its own name, with the same pins.
set routed_again {}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend routed_again $net
        continue
    }
    set name [$net getName]
    set iterms [$net getITerms]
    foreach iterm $iterms { $iterm disconnect }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    foreach iterm $iterms { $iterm connect $net }
    lappend routed_again $net
}
set touched $routed_again
global_route -end_incremental
set freed [detailed_route_retrying -output_drc $flow_build/eco_drc.rpt -droute_end_iter 12 -verbose 1]
puts "return_route: [llength $freed] more nets routed again after stops without pin access: $freed"
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
    write_db $flow_build/5_eco_unrouted.odb
    error "eco: [llength $unrouted] nets without wires: [lrange $unrouted 0 20]"
}
foreach inst $locked { $inst setPlacementStatus PLACED }

# RECORD
set table [open $flow_build/eco_cells.txt w]
foreach inst $added {
    lassign [inst_xy $inst] x y
    puts $table [format "%-40s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $x $y]
}
close $table
set table [open $flow_build/eco_nets.txt w]
foreach net $touched { puts $table [$net getName] }
close $table
puts "eco: [llength $added] cells added, [llength $touched] nets routed again"

write_db $flow_build/5_eco.odb
