# Threshold flavours for the ECO sessions (eco.tcl, eco_hold.tcl).

# The master of the same cell in another flavour (L, R or SL), or "" where there is none or
# the cell is one that the flow does not use (x1p, xp).
proc twin {master_name flavour} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master_name -> base]} { return "" }
    if {[regexp {x1p|xp} $base]} { return "" }
    set found [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
    return [expr {$found eq "NULL" ? "" : $found}]
}

# The flavour of an instance: L, R or SL.
proc flavour {inst} {
    regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> found
    return $found
}
