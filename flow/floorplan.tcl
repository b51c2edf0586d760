source $::env(RDEC_ROOT)/flow/setup.tcl

open_stage $flow_build/1_synth.odb -corners {SS} -no_wire_rc
read_sdc $rdec_root/constraints/rdec_func.sdc
set block [ord::get_db_block]

source $rdec_root/flow/scan_replace.tcl

# OUTLINE
# The outline was fixed at the RTL freeze: 4,074 sites by 679 rows, which is 53% utilization at
# 1.2:1 on run 06's scan netlist, counting cells, taps and macros. A later RTL change keeps it,
# since the bump map and the SoC's floorplan follow it.
set core_margin 1.08
set row_height 0.27
set site_width 0.054
set macro_width 16.72
set core_width [expr {4074 * $site_width}]
set core_height [expr {679 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: die %.2f x %.2f um" $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# KEEP-OUT
# The north-east corner is reserved for the SoC's process and temperature monitor:
# no cell, and nothing below M6.
set keepout 24.0
set keepout_x [expr {$die_width - $keepout}]
set keepout_y [expr {$die_height - $keepout}]
proc dbu {microns} { return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}] }
odb::dbBlockage_create $block [dbu $keepout_x] [dbu $keepout_y] [dbu $die_width] [dbu $die_height]
foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [dbu $keepout_x] [dbu $keepout_y] [dbu $die_width] [dbu $die_height]
}

# Rows that reach into the keep-out, or within 1 um of it, are shortened, so no tap or cell can
# be placed there and no rail ends on vias that the keep-out's obstructions would remove.
set row_limit_x [dbu [expr {$keepout_x - 1.0}]]
set row_limit_y [dbu [expr {$keepout_y - 1.0}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $row_limit_y || [$box xMax] <= $row_limit_x} continue
    set site [$row getSite]
    set sites [expr {($row_limit_x - [$box xMin]) / [$site getWidth]}]
    lassign [$row getOrigin] row_x row_y
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
}

# MACROS
# Macro pins are on the west edge at R0; MY turns them east. Pairs face each other across a
# 10 um channel that holds the logic between them.
proc macros_matching {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
proc place_pair {west east x y} {
    global macro_width
    place_macro -macro_name $west -location [list $x $y] -orientation MY
    place_macro -macro_name $east -location [list [expr {$x + $macro_width + 10.0}] $y] -orientation R0
}
set pair_width [expr {2 * $macro_width + 10.0}]

# coefficient buffer: four slices in a 2 x 2 array under the keep-out, each pairing its
# half 0 and half 1 macros around the select, zero fill and first register
set coefficient {}
set coefficient_x [expr {$die_width - 20.0 - (2 * $pair_width + 4.12)}]
set coefficient_y [expr {$die_height - 26.0 - (2 * 42.0 + 2.0)}]
foreach slice {0 1 2 3} {
    set half0 [macros_matching fakeram_256x64 *coef_buffer.half0_slice$slice.*]
    set half1 [macros_matching fakeram_256x64 *coef_buffer.half1_slice$slice.*]
    set x [expr {$coefficient_x + ($slice % 2) * ($pair_width + 4.12)}]
    set y [expr {$coefficient_y + ($slice / 2) * 44.0}]
    place_pair $half0 $half1 $x $y
    lappend coefficient {*}$half0 {*}$half1
}

# reconstruction FIFO: three facing pairs along the south edge, above the rec_ register band
set fifo [macros_matching fakeram_256x64 *recon_fifo.*]
set fifo_x [expr {$die_width - 8.0 - (3 * $pair_width + 2 * 1.84)}]
foreach pair {0 1 2} {
    set x [expr {$fifo_x + $pair * ($pair_width + 1.84)}]
    place_pair [lindex $fifo [expr {2 * $pair}]] [lindex $fifo [expr {2 * $pair + 1}]] $x 8.0
}

# entropy decoder: the context regfiles face each other across the arithmetic decoder,
# with the snapshot north of them beside the template logic
set regfiles [macros_matching fakeregfile_64x64 *entropy.*]
set middle_y [expr {$die_height / 2}]
place_macro -macro_name [lindex $regfiles 0] -location [list 22.0 [expr {$middle_y - 14.0}]] -orientation MY
place_macro -macro_name [lindex $regfiles 1] -location [list 60.36 [expr {$middle_y - 14.0}]] -orientation R0
set snapshot [macros_matching fakeram7_128x64 *entropy.*]
place_macro -macro_name [lindex $snapshot 0] -location [list 36.0 [expr {$middle_y + 24.0}]] -orientation R0

set placed [concat $coefficient $fifo $regfiles $snapshot]
set all_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend all_macros [$inst getName] }
}
if {[llength $placed] != [llength $all_macros] || [llength $coefficient] != 8 || [llength $fifo] != 6} {
    error "floorplan: placed [llength $placed] of [llength $all_macros] macros ([llength $coefficient] coefficient, [llength $fifo] FIFO)"
}
foreach name $placed {
    [$block findInst $name] setPlacementStatus FIRM
}

# NARROW CHANNELS
# Gaps under 10 um between macros get hard placement blockages: cells there would have no
# routing room.
set boxes {}
foreach name $placed {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set narrow [dbu 9.9]
set channels 0
foreach first $boxes {
    lassign $first ax0 ay0 ax1 ay1
    foreach second $boxes {
        lassign $second bx0 by0 bx1 by1
        set y0 [expr {max($ay0, $by0)}]
        set y1 [expr {min($ay1, $by1)}]
        if {$bx0 > $ax1 && $bx0 - $ax1 < $narrow && $y1 > $y0} {
            odb::dbBlockage_create $block $ax1 $y0 $bx0 $y1
            incr channels
        }
        set x0 [expr {max($ax0, $bx0)}]
        set x1 [expr {min($ax1, $bx1)}]
        if {$by0 > $ay1 && $by0 - $ay1 < $narrow && $x1 > $x0} {
            odb::dbBlockage_create $block $x0 $ay1 $x1 $by0
            incr channels
        }
    }
}
puts "floorplan: $channels narrow channels blocked"

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

# PINS
# Each interface sits on the edge that faces its neighbour, spread evenly in the order of its
# data bits. East pins alternate between M4 and M6; none lies beside the keep-out.
proc ports_in_bit_order {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}
# A pin is drawn at its layer's minimum width along the layer's own direction, 0.4 um deep,
# since any other width or a shape across the tracks leaves the router a jog at the pin.
proc pin_size {layer_name side} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [expr {[$layer getWidth] / 1000.0}]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {$horizontal != ($side in {west east})} {
        error "floorplan: $layer_name does not run across the $side edge"
    }
    if {$horizontal} {
        return [list 0.4 $width]
    }
    return [list $width 0.4]
}
proc place_edge {names side layers first last} {
    global die_width die_height
    set step [expr {($last - $first) / [llength $names]}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [expr {$first + ($index + 0.5) * $step}]
        switch $side {
            west  { set location [list 0.0 $along] }
            east  { set location [list $die_width $along] }
            south { set location [list $along 0.0] }
            north { set location [list $along $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size [pin_size $layer $side] -force_to_die_boundary
        incr index
    }
}
set north_pins [lsort -unique -dictionary [concat [ports_in_bit_order axi_*] clk rst_n [ports_in_bit_order scan_*]]]
place_edge [ports_in_bit_order prs_*] west {M4} 2.0 [expr {$die_height - 2.0}]
place_edge [ports_in_bit_order xfm_*] east {M4 M6} 2.0 [expr {$keepout_y - 2.0}]
place_edge [ports_in_bit_order rec_*] south {M5} 2.0 [expr {$die_width - 2.0}]
place_edge $north_pins north {M5} 2.0 [expr {$keepout_x - 2.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "floorplan: ports on no edge: $unplaced"
}

# REPORT
set tap_area 0.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
set report [open $flow_build/floorplan_report.txt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "tap_area_um2 %.1f" $tap_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" $utilization]
close $report
puts [format "floorplan: utilization %.2f%%" $utilization]

write_db $flow_build/2_floorplan.odb
