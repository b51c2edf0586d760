# SCAN FLIP-FLOPS
# Each DFFHQN becomes the SDFH of the same drive and threshold flavour. Both give QN = !D with
# scan_en low, so functional polarity is unchanged; the chains invert at every stage instead.
# The two stages of each reset synchronizer stay plain flip-flops, so no chain can end on one.
# Scan inputs are connected by flow/scan_stitch.tcl after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

# reset synchronizers, found from the reset ports
set synchronizer_flops {}
foreach reset {rst_n axi_aresetn} {
    set first [get_cells -of_objects [get_fanout -from [get_ports $reset] -flat -endpoints_only]]
    set second [get_cells -of_objects [get_fanout -from [get_pins -of_objects $first -filter "direction == output"] -flat -endpoints_only]]
    if {[llength $first] != 1 || [llength $second] != 1} {
        error "scan_replace: $reset should feed one two-flop synchronizer"
    }
    lappend synchronizer_flops [get_full_name $first] [get_full_name $second]
}
puts "scan_replace: synchronizer flops kept: $synchronizer_flops"

set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set other_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match "*DFF*" $master] && ![string match "SDF*" $master]} continue
    if {[lsearch -exact $synchronizer_flops [$inst getName]] >= 0} continue
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} $master -> drive flavour]} {
        lappend other_flops "[$inst getName] ($master)"
        continue
    }

    # odb cannot swap to a master with more pins, so the flop is rebuilt under its own name.
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}

if {[llength $other_flops]} {
    error "scan_replace: flip-flops without a scan twin: [join $other_flops {, }]"
}
puts "scan_replace: $swapped flip-flops replaced by scan flip-flops"
