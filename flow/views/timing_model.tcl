source $::env(RDEC_ROOT)/flow/setup.tcl

# One corner a session: with several loaded, every view would get the slow corner's
# clock-to-output.
set corner $::env(VIEWS_CORNER)
read_db $::env(VIEWS_ODB)
read_corners [list $corner]
read_spef $::env(VIEWS_SPEF)

# The SDC has no set_driving_cell, which write_timing_model would add to every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

report_clock_latency
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name rdec_$corner -cell_name rdec $::env(VIEWS_OUT)
