# SCAN ENABLE TREE
# Both modes hold scan_en by case analysis, so no repair sees its net, and the port buffer drives
# every scan flip-flop. With the case lifted, repair_design took over seven minutes on that one
# net without a result, so the tree is built here: a BUFx4 for each bin of about 11 x 11 um, a
# BUFx12 for each group of 4 x 4 bins, and a BUFx16f as the port buffer.

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set bin_columns 20
set bin_rows 16
set bin_width [expr {[$core dx] / $bin_columns}]
set bin_height [expr {[$core dy] / $bin_rows}]

set root ""
set bins {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    if {$root eq ""} { set root [$enable getNet] }
    if {[$enable getNet] ne $root} {
        error "scan_enable_tree: [$inst getName] has its scan enable on [[$enable getNet] getName]"
    }
    lassign [$inst getLocation] x y
    set column [expr {min($bin_columns - 1, max(0, ($x - [$core xMin]) / $bin_width))}]
    set row [expr {min($bin_rows - 1, max(0, ($y - [$core yMin]) / $bin_height))}]
    dict lappend bins [list $column $row] [list $enable $x $y]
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

proc add_buffer {name master location} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    return [list $buffer $net]
}

set groups {}
foreach bin [dict keys $bins] {
    lassign $bin column row
    set loads [dict get $bins $bin]
    lassign [add_buffer scan_en_leaf_${column}_$row BUFx4_ASAP7_75t_R [centroid $loads]] leaf net
    foreach load $loads {
        set enable [lindex $load 0]
        $enable disconnect
        $enable connect $net
    }
    lassign [$leaf getLocation] x y
    dict lappend groups [list [expr {$column / 4}] [expr {$row / 4}]] [list [$leaf findITerm A] $x $y]
}

foreach group [dict keys $groups] {
    lassign $group column row
    set leaves [dict get $groups $group]
    lassign [add_buffer scan_en_branch_${column}_$row BUFx12_ASAP7_75t_R [centroid $leaves]] branch net
    foreach leaf $leaves {
        [lindex $leaf 0] connect $net
    }
    [$branch findITerm A] connect $root
}
set port_buffer [[$root getFirstOutput] getInst]
$port_buffer swapMaster [$db findMaster BUFx16f_ASAP7_75t_R]
puts "scan_enable_tree: [dict size $bins] leaf buffers in [dict size $groups] groups under [$root getName]"
