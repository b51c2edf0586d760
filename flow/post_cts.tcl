# CONSTRAINTS AFTER THE CLOCK TREE
# Port budgets count from the mean clock arrival, which exists only once the tree is built, so
# the SDC is read again here and timing is repaired against it. ORFS sources this file as
# POST_CTS_TCL with SKIP_CTS_REPAIR_TIMING = 1; by then it has unset SDC_FILE, so RDEC_SDC
# names the functional constraints.
set ::clock_tree_built 1
read_sdc $::env(RDEC_SDC)
estimate_parasitics -placement
if {[info commands repair_timing_helper] ne ""} {
    repair_timing_helper
} else {
    repair_timing -setup -hold
}
detailed_placement
