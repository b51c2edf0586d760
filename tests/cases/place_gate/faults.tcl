# Writes a placed database with one cell's supply pins cut loose and one macro turned R180.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            $iterm disconnect
        }
    }
    break
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
}

write_db $::env(FAULT_ODB)
