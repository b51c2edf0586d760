# HOLD BUFFERS ON THE ROUTED DATABASE
# For eco_slew.tcl. The FF sessions (eco_hold.tcl) list, for each mode, the endpoints that
# their flavour steps leave under 8 ps of hold, with their slack. Each listed pin gets a chain
# of BUFx2 in RVT between its net and the pin, one buffer for each 10 ps that it lacks of 12 ps,
# at least one: in run 36 the routed tree's hold buffers in RVT gave 12 to 17 ps each at FF. On
# run 36's database, chains sized for 8 ps on the pins under 5 ps left 5.1 ps at worst at FF in
# both modes after the last setup stage, with only the changed nets routed again. A buffer
# costs a path up to about 35 ps at SS, so a pin with less than 50 ps of setup for each buffer
# stops the session, and so do more than 200 pins, which are the flow's to mend. The chains are
# not timed here: the last setup stage times them at SS and checks hold at FF in each mode
# (eco_last.tcl, eco_last_hold.tcl).

# The listed pins as a dict of pin name to worst slack over the modes.
proc hold_buffer_pins {files} {
    set pins {}
    foreach path $files {
        if {![file exists $path]} { error "eco_hold_buffers: no list $path" }
        set file [open $path]
        foreach line [split [string trim [read $file]] \n] {
            if {$line eq ""} continue
            if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
                error "eco_hold_buffers: unread line in $path: $line"
            }
            lassign $line pin slack
            if {![dict exists $pins $pin] || $slack < [dict get $pins $pin]} { dict set pins $pin $slack }
        }
        close $file
    }
    if {[dict size $pins] > 200} {
        error "eco_hold_buffers: [dict size $pins] pins under 8 ps of hold; that is the flow's to mend, not this stage's"
    }
    return $pins
}

# Buffers for each pin, checked against its setup; returns a list of {pin slack count setup}.
# A pin whose setup can't take its chain keeps its hold where that is not under zero, with a
# count of 0, and stops the session where it is: on run 36's database axi_phase_pin's D had
# 4.1 ps of setup and between 5 and 8 ps of hold.
proc hold_buffer_plan {pins} {
    set plan {}
    dict for {pin slack} $pins {
        set count [expr {max(1, int(ceil((12.0 - $slack) / 10.0)))}]
        set setup [get_property [get_pins $pin] slack_max]
        if {![string is double -strict $setup]} { error "eco_hold_buffers: no setup slack at $pin" }
        if {$setup < 50.0 * $count} {
            if {$slack < 0.0} {
                error "eco_hold_buffers: $pin has $slack ps of hold and $setup ps of setup, too little for $count hold buffers"
            }
            set count 0
        }
        lappend plan [list $pin $slack $count $setup]
    }
    return $plan
}

# Inserts the chains at each pin's place, inside an incremental global route that the caller
# opens and closes, and writes the table; returns the nets that lost a pin. The buffers' own
# nets are the caller's to collect once they are placed.
proc insert_hold_buffers {plan table_path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set table [open $table_path w]
    puts $table [format "%-60s %9s %9s %7s  %s" pin slack_ps setup_ps buffers driver_net]
    set changed {}
    set index 0
    foreach entry $plan {
        lassign $entry pin slack count setup
        if {$count == 0} {
            puts $table [format "%-60s %9.2f %9.2f %7d  %s" $pin $slack $setup 0 "(setup too tight for a buffer)"]
            continue
        }
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco_hold_buffers: $pin has no net" }
        set driver_net [$iterm getNet]
        lappend changed $driver_net
        lassign [$iterm getAvgXY] found x y
        if {!$found} { error "eco_hold_buffers: $pin has no place" }
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        for {set step 0} {$step < $count} {incr step} {
            insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx2_ASAP7_75t_R -location $location \
                -buffer_name hold_eco_$index -net_name hold_eco_net_$index
            incr index
        }
        puts $table [format "%-60s %9.2f %9.2f %7d  %s" $pin $slack $setup $count [$driver_net getName]]
    }
    close $table
    return $changed
}
