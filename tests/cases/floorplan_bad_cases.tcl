# Writes two broken copies of the placed design for scripts/check_floorplan.tcl to reject.
set flow_build $::env(FLOW_BUILD)
file mkdir $flow_build/check_cases
read_db $flow_build/4_place.odb
set block [ord::get_db_block]

# one coefficient buffer macro turned R180, so its pins face neither channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *coef_buffer.half0_slice0.* [$inst getName]]} {
        set turned $inst
    }
}
set orient [$turned getOrient]
$turned setPlacementStatus PLACED
$turned setOrient R180
write_def $flow_build/check_cases/macro_r180.def
$turned setOrient $orient
$turned setPlacementStatus FIRM

# a parser pin moved from the west edge to the south edge
place_pin -pin_name prs_tu_valid -layer M5 -location [list 20.0 0.0] -pin_size {0.048 0.4} -force_to_die_boundary
write_def $flow_build/check_cases/pin_moved.def
