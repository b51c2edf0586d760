# Usage: openroad -exit scripts/check_floorplan.tcl, with RDEC_ROOT, FLOW_BUILD, PLATFORM_DIR and
# NUM_CORES set as flow/flow.mk sets them. CHECK_INPUT names the placed database or a DEF.
source $::env(RDEC_ROOT)/flow/setup.tcl

set failures 0
proc verdict {rule ok detail} {
    global failures
    if {$ok} {
        puts "PASS $rule: $detail"
    } else {
        puts "FAIL $rule: $detail"
        incr failures
    }
}

# FLOORPLAN UTILIZATION
# Judged on the floorplan database, before placement adds buffers.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $flow_build/2_floorplan.odb
set block [[$floorplan_db getChip] getBlock]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * [$master getHeight] / 1e6}]
}
set utilization [expr {100.0 * $used / $core_area}]
verdict utilization [expr {abs($utilization - 53.0) <= 1.5}] [format "%.2f%% of the core at the floorplan (53%% +- 1.5)" $utilization]
odb::dbDatabase_destroy $floorplan_db

# THE DESIGN UNDER CHECK
set input [expr {[info exists ::env(CHECK_INPUT)] ? $::env(CHECK_INPUT) : "$flow_build/4_place.odb"}]
if {![file exists $input]} {
    error "check_floorplan: $input does not exist"
}
puts "check_floorplan: $input"
if {[file extension $input] eq ".def"} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
    foreach macro $macro_masters { read_lef $platform_dir/lef/$macro.lef }
    read_def $input
} else {
    read_db $input
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]

# OUTLINE
set ratio [expr {double($die_width) / $die_height}]
verdict outline [expr {abs($ratio - 1.2) <= 0.02}] [format "%.2f x %.2f um, %.3f:1 (1.2 +- 0.02)" \
    [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}] $ratio]

# KEEP-OUT
set keepout_x [expr {$die_width - 24 * $dbu}]
set keepout_y [expr {$die_height - 24 * $dbu}]
proc in_keepout {x0 y0 x1 y1} {
    global keepout_x keepout_y
    return [expr {$x1 > $keepout_x && $y1 > $keepout_y}]
}
proc below_m6 {layer} {
    return [expr {[$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] < 6 || [$layer getType] eq "CUT" && [lsearch {V1 V2 V3 V4 V5} [$layer getName]] >= 0}]
}

set intruders {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { lappend intruders [$inst getName] }
}
verdict keepout_cells [expr {[llength $intruders] == 0}] "[llength $intruders] instances in the keep-out [lrange $intruders 0 4]"

set intruders {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[below_m6 [$box getTechLayer]] && [in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend intruders [$bterm getName]
            }
        }
    }
}
verdict keepout_pins [expr {[llength $intruders] == 0}] "[llength $intruders] pins below M6 in the keep-out [lrange $intruders 0 4]"

set intruders 0
set supply_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
            } else {
                set layers [list [$box getTechLayer]]
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
            foreach layer $layers {
                if {[below_m6 $layer] && [in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                    incr intruders
                    break
                }
            }
        }
    }
}
verdict keepout_supply [expr {$intruders == 0}] "$intruders supply shapes or vias below M6 in the keep-out"

set signal_wires 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr signal_wires }
}
puts "note: $signal_wires routed signal nets; signal wires in the keep-out are left to the routed check"

# PIN SIDES
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        prs_* { set side west }
        xfm_* { set side east }
        rec_* { set side south }
        default { set side north }
    }
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        switch $side {
            west  { set ok [expr {[$box xMin] == 0}] }
            east  { set ok [expr {[$box xMax] == $die_width}] }
            south { set ok [expr {[$box yMin] == 0}] }
            north { set ok [expr {[$box yMax] == $die_height}] }
        }
        if {!$ok} { lappend misplaced "$name ($side)" }
    }
    if {[llength [$bterm getBPins]] == 0} { lappend misplaced "$name (unplaced)" }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"

# MACROS
set macros 0
set wrong {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    if {[$inst getOrient] ni {R0 MY}} { lappend wrong "[$inst getName] [$inst getOrient]" }
}
verdict macro_orientation [expr {$macros == 17 && [llength $wrong] == 0}] "$macros macros, [llength $wrong] not R0 or MY [lrange $wrong 0 2]"

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI and QN to its scan_out port. Port and
# repair buffers may stand anywhere on the way, so every net is searched through its buffer tree.
proc scan_successors {net} {
    set flops {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] { lappend ports [$bterm getName] }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} { lappend flops $inst }
            if {[string match BUF* $master] && $pin eq "A"} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} { lappend nets $next }
            }
        }
    }
    return [list $flops $ports]
}
set chained {}
set broken {}
set lengths {}
set limit [llength [$block getInsts]]
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend broken "$chain: no scan_in"; continue }
    set net [$port getNet]
    set length 0
    set ended 0
    while {$length <= $limit} {
        lassign [scan_successors $net] flops ports
        if {[llength $flops] == 1} {
            set inst [lindex $flops 0]
            if {[dict exists $chained [$inst getName]]} { lappend broken "$chain: [$inst getName] twice"; break }
            dict set chained [$inst getName] $chain
            incr length
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} { lappend broken "$chain: open after $length flops"; break }
        } elseif {[llength $flops] == 0 && "scan_out\[$chain\]" in $ports} {
            set ended 1
            break
        } else {
            lappend broken "$chain: [llength $flops] scan inputs and ports {$ports} after $length flops"
            break
        }
    }
    if {!$ended} { lappend broken "$chain: does not reach scan_out" }
    lappend lengths $length
}
set unchained {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *DFF* $master] && ![string match SDF* $master]} continue
    if {[dict exists $chained [$inst getName]]} continue
    if {[string match *reset_sync.* [$inst getName]] && [string match DFFHQN* $master]} continue
    lappend unchained [$inst getName]
}
verdict scan_chains [expr {[llength $broken] == 0}] "16 chains traced, [dict size $chained] flops, lengths [lsort -integer -unique $lengths] [lrange $broken 0 3]"
verdict scan_coverage [expr {[llength $unchained] == 0}] "[llength $unchained] flip-flops on no chain, synchronizer stages aside [lrange $unchained 0 4]"

# LAYERS
verdict signal_layers [expr {[lindex $signal_layers 0] in {M1 M2} && [lindex $signal_layers 1] eq "M7"}] "flow routes signals on [join $signal_layers -]"
verdict supply_layers [expr {$power_layers eq {M8 M9} && [dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] \
    "flow's mesh on [join $power_layers { and }], supply wires on [lsort [dict keys $supply_layers]]"

if {$failures} {
    puts "check_floorplan: FAIL, $failures rule(s)"
    exit 1
}
puts "check_floorplan: PASS"
