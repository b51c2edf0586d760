source $::env(RDEC_ROOT)/flow/setup.tcl

open_stage $::env(VIEWS_ODB) -block
set tech [ord::get_db_tech]
set lef $::env(VIEWS_OUT)
write_abstract_lef -bloat_occupied_layers $lef.full

# KEEP-OUT
# The bloated obstructions cover the whole block on every layer, the north-east keep-out too,
# where the SoC places its monitor below M6. The keep-out is cut out of every obstruction
# below M6, so that the top can use it.
set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set level [[$box getTechLayer] getRoutingLevel]
    if {$level == 0 || $level >= 6} continue
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$keepout eq ""} {
        set keepout $corners
    } else {
        lassign $keepout x0 y0 x1 y1
        lassign $corners a0 b0 a1 b1
        set keepout [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }
}
if {$keepout eq ""} {
    error "abstract: no routing obstruction below M6 in $::env(VIEWS_ODB), so no keep-out to leave open"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }] die_x0 die_y0 die_x1 die_y1
lassign [lmap value $keepout { expr {double($value) / $dbu} }] keep_x0 keep_y0 keep_x1 keep_y1
set around {}
foreach rect [list \
        [list $die_x0 $die_y0 $die_x1 $keep_y0] \
        [list $die_x0 $keep_y1 $die_x1 $die_y1] \
        [list $die_x0 $keep_y0 $keep_x0 $keep_y1] \
        [list $keep_x1 $keep_y0 $die_x1 $keep_y1]] {
    lassign $rect x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} { lappend around [format "     RECT  %g %g %g %g ;" {*}$rect] }
}
puts [format "abstract: keep-out %g %g %g %g um left open below M6" $keep_x0 $keep_y0 $keep_x1 $keep_y1]

set whole [format "RECT 0 0 %g %g ;" $die_x1 $die_y1]
set input [open $lef.full]
set output [open $lef w]
set in_obstruction 0
set cut_layer 0
set cuts 0
set stated [format "  # keep-out %g %g %g %g um, no obstruction below M6, reserved for the SoC's monitor" \
    $keep_x0 $keep_y0 $keep_x1 $keep_y1]
while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
        puts $output $stated
    }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        set layer [$tech findLayer $name]
        set cut_layer [expr {$layer ne "NULL" && [$layer getRoutingLevel] < 6}]
    }
    if {$in_obstruction && $cut_layer && [regexp {^\s*RECT\s} $line]} {
        if {[join [regexp -all -inline {\S+} $line]] ne $whole} {
            error "abstract: obstruction '[string trim $line]' is not the whole block"
        }
        puts $output [join $around "\n"]
        incr cuts
        continue
    }
    if {[regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
    puts $output $line
}
close $input
close $output
file delete $lef.full
if {$cuts == 0} {
    error "abstract: no obstruction below M6 in the abstract"
}
puts "abstract: $cuts layers cut around the keep-out"
