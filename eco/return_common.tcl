# Objects of the return-position ECO, found by query on the base's database.

# The one instance whose name starts with a prefix, written as odb stores it (entropy.x\[0\]$).
proc only_inst {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [$inst getName]] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] instances start with $prefix, one expected"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

# The nets of a buffer tree below a root net, buffers only, so every net carries the root's value.
proc buffer_tree {root} {
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

# The net of a tree whose driver lies nearest to a point, in microns.
proc nearest_net {nets x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    set best_distance 1e30
    foreach net $nets {
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x / double($dbu) - $x) + abs($driver_y / double($dbu) - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no driven net in the tree of [[lindex $nets 0] getName]" }
    return $best
}

proc inst_xy {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Locks every placed cell but the listed ones, and returns the cells it locked.
proc lock_start_cells {added} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc read_list {file_name} {
    set file [open $file_name]
    set lines [split [string trim [read $file]] \n]
    close $file
    return $lines
}

# REGISTERS AND NETS THE PATCH READS
# return_valid's D is high exactly when the return register loads while the block is out of
# reset, and chunk[0] toggles on each chunk taken, so its D differs from Q on chunk_take while
# neither reset nor a prs_ad transfer is present.
proc return_eco_objects {} {
    set objects [dict create]
    dict set objects return_valid [only_inst {entropy.return_valid$}]
    dict set objects chunk [only_inst {entropy.bitstream.chunk\[0\]$}]
    dict set objects reset_sync [only_inst {core_reset_sync.reset_n_out$}]
    for {set bit 0} {$bit < 20} {incr bit} {
        dict set objects return_bit_$bit [only_inst "entropy.prs_ret_bitpos\\\[$bit\\\]\$"]
    }
    for {set bit 0} {$bit < 7} {incr bit} {
        dict set objects start_bit_$bit [only_inst "entropy.ad_bitpos\\\[$bit\\\]\$"]
    }

    # The transfer's two terms: the valid pin after its input buffer, and the ready pin's value
    # ahead of its output buffer, which is ad_ready while the core is out of reset.
    set block [ord::get_db_block]
    set valid_loads [[[$block findBTerm prs_ad_valid] getNet] getITerms]
    if {[llength $valid_loads] != 1} { error "eco: prs_ad_valid has [llength $valid_loads] loads, its input buffer expected" }
    dict set objects valid_tree [buffer_tree [pin_net [[lindex $valid_loads 0] getInst] Y]]
    set ready_driver [net_driver [[$block findBTerm prs_ad_ready] getNet]]
    if {$ready_driver eq "NULL" || ![string match BUF* [[[$ready_driver getInst] getMaster] getName]]} {
        error "eco: prs_ad_ready is not driven by an output buffer"
    }
    dict set objects ready_net [pin_net [$ready_driver getInst] A]
    dict set objects reset_tree [buffer_tree [pin_net [dict get $objects reset_sync] QN]]
    return $objects
}
