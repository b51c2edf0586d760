# SCAN ENABLE TREE
# Both modes hold scan_en by case analysis, so no repair sees its net, and the port buffer drives
# every scan flip-flop and clock gate. With the case lifted, repair_design took over seven
# minutes on that one net without a result, so the tree is built here, from the leaves up, by
# cutting the loads into compact groups. The port buffer at the pin drives its top.

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

set root [[$block findBTerm scan_en] getNet]
set port_buffer [[lindex [$root getITerms] 0] getInst]
if {[llength [$root getITerms]] != 1 || ![string match scan_en_port_buffer* [$port_buffer getName]]} {
    error "scan_enable_tree: scan_en must drive only scan_en_port_buffer"
}
set enable_net [[$port_buffer findITerm Y] getNet]

# Points are {iterm x y}. A group larger than the limit is cut in two at the median across its
# longer side, again and again, so every group is a compact patch of the die.
proc split_in_two {points} {
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set middle [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}
proc cluster {points limit} {
    if {[llength $points] <= $limit} { return [list $points] }
    set groups {}
    foreach part [split_in_two $points] {
        lappend groups {*}[cluster $part $limit]
    }
    return $groups
}

proc centroid {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 1]
        incr sum_y [lindex $point 2]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc add_buffer {name master loads} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation {*}[centroid $loads]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
    }
    lassign [$buffer getLocation] x y
    return [list [$buffer findITerm A] $x $y]
}

# LEAVES
# A BUFx4 drives 12 to 24 scan enable pins.
set loads {}
foreach iterm [$enable_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
}
set inputs {}
set index 0
foreach group [cluster $loads 24] {
    lappend inputs [add_buffer scan_en_leaf_$index BUFx4_ASAP7_75t_R $group]
    incr index
}
set leaf_count [llength $inputs]

# UPPER LEVELS
# Every buffer above the leaves drives three or four, BUFx12 at the first two levels and BUFx16f
# above, until one is left.
set level 0
while {[llength $inputs] > 1} {
    incr level
    set master [expr {$level <= 2 ? "BUFx12_ASAP7_75t_R" : "BUFx16f_ASAP7_75t_R"}]
    set groups [cluster $inputs 4]
    set inputs {}
    set index 0
    foreach group $groups {
        lappend inputs [add_buffer scan_en_level${level}_$index $master $group]
        incr index
    }
    puts "scan_enable_tree: level $level has [llength $inputs] buffers"
}
[lindex $inputs 0 0] connect $enable_net

# PORT BUFFER AT THE PIN
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
$port_buffer swapMaster [$db findMaster BUFx16f_ASAP7_75t_R]
$port_buffer setLocation $pin_x [expr {[$core yMax] - 2 * [[$port_buffer getMaster] getHeight]}]
$port_buffer setPlacementStatus PLACED
puts "scan_enable_tree: $leaf_count leaf buffers and $level levels above them under [$port_buffer getName]"
