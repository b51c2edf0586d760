source $::env(RDEC_ROOT)/flow/setup.tcl

read_db $flow_build/2_floorplan.odb
read_corners {TT}
set_flow_rc
read_sdc $rdec_root/constraints/rdec_func.sdc
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M6 straps as in the kit, M5 straps at a third of the kit's pitch, and an
# M8/M9 mesh for the bumps. M6 and M8 both run east-west, so the mesh comes down to the M5
# straps through stacked vias. The denser M5 is needed for the drop under the placed cells.
# The keep-out's obstructions on M1 to M5 stop every rail, strap and via below M6 there.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays above M6 break the cut spacing of V6 to V8.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The macros' supply pins run east-west on M4. Denser M5 straps meet them, and M7 straps over
# each macro carry its current up to the M8 mesh.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {2 2 2 2} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.5 -pitch 4.0 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch 0.078

pdngen

# DROP AT THE FLOORPLAN
# Bumps sit on a 50 um grid for each rail, VSS offset by 25 um in both directions from VDD.
# Each bump feeds the M9 straps of its net under its 20 um pad, modelled as source points
# every 2.5 um along each such strap.
set bump_pitch 50.0
set pad_size 20.0
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]
set sources {}
foreach net {VDD VSS} offset {12.5 37.5} volts {0.70 0.0} {
    set points {}
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / 2000.0}]
            }
        }
    }
    for {set bump_x $offset} {$bump_x < $die_width} {set bump_x [expr {$bump_x + $bump_pitch}]} {
        for {set bump_y $offset} {$bump_y < $die_height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
            foreach strap_x [lsort -unique -real $straps] {
                if {abs($strap_x - $bump_x) > $pad_size / 2} continue
                for {set y [expr {$bump_y - $pad_size / 2}]} {$y <= $bump_y + $pad_size / 2} {set y [expr {$y + 2.5}]} {
                    if {$y > 0 && $y < $die_height} { lappend points [list $strap_x $y] }
                }
            }
        }
    }
    set file [open $flow_build/$net.vsrc w]
    # x, y, size of the source square and voltage, in um and V
    foreach point $points { puts $file [format "%.3f,%.3f,1.6,%.2f" {*}$point $volts] }
    close $file
    dict set sources $net $points
    puts "pdn: $net fed at [llength $points] points"
}

# Cells are not placed yet, so this figure holds the macros alone; flow/place.tcl repeats
# the analysis with the placed cells.
analyze_drop pdn

write_db $flow_build/3_pdn.odb
