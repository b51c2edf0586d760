source $::env(RDEC_ROOT)/flow/setup.tcl

open_stage $flow_build/5_eco_last.odb -block

# FILL
# Decaps first, then plain fillers for the gaps that remain, in each threshold flavour, since
# a gap takes the implant of the cells beside it.
set fillers {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

# NET NAMES
# A net named like an instance stops Yosys from reading the netlist, so any such net that the
# repairs made is renamed.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "final: $renamed nets renamed"

write_db $flow_build/6_final.odb

# NETLIST AND PICTURE
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $flow_build/6_final.v
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $flow_build/final.png

# DEF FOR THE STREAM
# The keep-out's obstructions are layout intent, not shapes, so they leave the DEF that the GDS
# is streamed from; 6_final.odb keeps them.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $flow_build/6_final.def
