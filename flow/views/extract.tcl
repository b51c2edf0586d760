source $::env(RDEC_ROOT)/flow/setup.tcl

open_stage $::env(VIEWS_ODB)

# The platform has one rule set, so a single extraction serves every corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_OUT)
if {![file exists $::env(VIEWS_OUT)]} {
    error "extract: no parasitics written, $::env(VIEWS_ODB) has no routed wires"
}
