# DETAILED ROUTING ON A ROUTED DATABASE
# After an ECO, detailed_route can stop with DRT-1231, a pin without an access point, on a net
# that the ECO did not touch: in run 24 the slew session, which had buffered four nets far away,
# stopped on the scan enable pin of entropy.control.hidden_raster[2] two minutes into its first
# pass. The router then writes nothing back, so the wires of each net named in such a stop are
# destroyed as well and the router runs again, at most three more times. Any other error, a stop
# that names no pin, or a fourth stop ends the session. The nets added this way are returned, so
# that the caller can count and list them.
proc detailed_route_retrying {args} {
    set block [ord::get_db_block]
    set freed {}
    for {set attempt 1} {1} {incr attempt} {
        set log ""
        if {![catch {tee -variable log [list detailed_route {*}$args]} message]} {
            return $freed
        }
        set pins {}
        foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
            lappend pins $pin
        }
        if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt > 3} {
            error "detailed_route_retrying: attempt $attempt stopped: $message ([llength $pins] pins without access named)"
        }
        foreach pin [lsort -unique $pins] {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} { error "detailed_route_retrying: no instance for $pin" }
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "detailed_route_retrying: $pin has no net" }
            set net [$iterm getNet]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            lappend freed [$net getName]
            puts "detailed_route_retrying: attempt $attempt stopped on $pin without an access point; net [$net getName] is routed again"
        }
    }
}
