# MARKERS LEFT BY THE DETAILED ROUTER
# The router is stopped after 20 iterations, and can leave a few markers there with their count
# still falling: in run 33, stopped after 12, it left 8 (M3 shorts and spacing between signal wires
# and the supply vias at x 215 to 218 um, y 109 to 117 um). Each signal net that a marker names loses its wires
# and is routed again with every other wire in place, at most three rounds. A marker that names
# no signal net, a report line that can't be read, a missing report or markers after the third
# round end the stage.

# Markers in the router's report, as a list of {type nets}; the supply nets are left out of nets.
proc route_markers {report} {
    if {![file exists $report]} { error "route_markers: no report $report" }
    set markers {}
    set type ""
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^violation type: (.+)$} $line -> type]} {
            lappend markers [list $type {}]
        } elseif {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
            if {[llength $markers] == 0} { close $file; error "route_markers: sources before a marker in $report" }
            set nets {}
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> net] && $net ni {VDD VSS}} { lappend nets $net }
            }
            lset markers end 1 [lsort -unique $nets]
        } elseif {![regexp {^\s+bbox = \(.*\) on Layer \S+$} $line]} {
            close $file
            error "route_markers: unread line in $report: $line"
        }
    }
    close $file
    return $markers
}

proc route_marker_rounds {report} {
    set block [ord::get_db_block]
    for {set round 1} {1} {incr round} {
        set markers [route_markers $report]
        if {[llength $markers] == 0} { return [expr {$round - 1}] }
        if {$round > 3} { error "route_markers: [llength $markers] markers after three rounds" }
        set nets {}
        foreach marker $markers {
            lassign $marker type names
            if {[llength $names] == 0} { error "route_markers: a marker ($type) names no signal net" }
            lappend nets {*}$names
        }
        set nets [lsort -unique $nets]
        puts "route_markers: round $round, [llength $markers] markers, [llength $nets] signal nets routed again: [join $nets { }]"
        foreach name $nets {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "route_markers: no net $name" }
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        file delete $report
        set freed [detailed_route_retrying -output_drc $report -droute_end_iter 12 -verbose 1]
        puts "route_markers: round $round, [llength $freed] more nets routed again after stops without pin access"
    }
}
