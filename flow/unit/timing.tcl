# Placement timing of a unit run: STAGE_ODB, STAGE_SDC, LIB_LIST and PLATFORM_DIR from the environment
foreach command [split [string trim [exec cat $::env(LIB_LIST)]] "\n"] {
    if {[string match "read_liberty*" $command]} { eval $command }
}
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 -fields {fanout cap slew} -format full_clock_expanded
report_tns
report_wns
report_worst_slack
report_design_area

# Worst endpoints, one line each
puts "WORST ENDPOINTS"
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "%9.1f  %-50s %s" [get_property $path slack] $start $end]
}
