source $::env(RDEC_ROOT)/flow/setup.tcl

open_stage $::env(VIEWS_ODB)

# Taps, fill and decaps carry no logic, so the hand-off netlist leaves them out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $::env(VIEWS_OUT)
