source $::env(RDEC_ROOT)/flow/setup.tcl

read_db $flow_build/5_route.odb
set block [ord::get_db_block]

# FILL
# Decaps first, then plain fillers for the gaps that remain.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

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
