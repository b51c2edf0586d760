# CLOCK NETS OVER A SLEW LIMIT
# Slew at SS on every input pin of every clock net, read in a session that opened its database
# fresh. After a repeater was made by odb in the same session, the timer gave its loads' slews
# from before the edit (300 ps) and 0 ps at its output, so each edit and its check are in
# sessions of their own.
set clock_slew_limit 250.0
proc clock_nets_over {limit} {
    set over {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[get_property $pin slew_max] > $limit} { lappend over $net; break }
        }
    }
    return $over
}
