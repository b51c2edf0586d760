source $::env(RDEC_ROOT)/flow/setup.tcl
source $::env(RDEC_ROOT)/flow/mode_timing.tcl

# HOLD AFTER THE LAST SWAPS
# One mode a session at FF, on the same extracted wires. A swap that leaves hold under zero
# stops the flow here rather than at sign-off.
open_stage $flow_build/5_eco_last_setup.odb -corners {FF}
read_spef $flow_build/eco_last_SS.spef
read_mode_sdc $::env(ECO_MODE)
set hold [worst_slack -min]
puts [format "eco_last_hold: %s, worst hold %.1f ps at FF" $::env(ECO_MODE) $hold]
if {$hold < 0} {
    report_checks -path_delay min -format end -group_path_count 20
    error "eco_last_hold: hold under zero in $::env(ECO_MODE) mode after the last swaps"
}
