# Worst slack of each endpoint group of rdec_entropy: STAGE_ODB, STAGE_SDC, LIB_LIST and PLATFORM_DIR as for timing.tcl
foreach command [split [string trim [exec cat $::env(LIB_LIST)]] "\n"] {
    if {[string match "read_liberty*" $command]} { eval $command }
}
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
# Worst path into each endpoint group
proc worst {label pins} {
    if {[llength $pins] == 0} { puts [format "%-28s none" $label]; return }
    set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
    puts [format "%-28s %9.1f  %s" $label [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
worst raddr [get_pins -hierarchical *regfile.macro/raddr_in*]
worst shift [get_pins -hierarchical {contexts.shift_*/D}]
worst pick [get_pins -hierarchical {contexts.pick_*/D}]
set step_pins {}
foreach pin [get_pins -hierarchical */D] {
    if {[string match {control.s\[*} [get_full_name $pin]]} { lappend step_pins $pin }
}
worst step $step_pins
worst entry_template [get_pins -hierarchical {*entry_template*/D}]
worst offset [get_pins -hierarchical {arith.offset*/D}]
worst level [get_pins -hierarchical {control.levels.level*/D}]
worst update_value [get_pins -hierarchical {contexts.update_value*/D}]
worst item_remainder [get_pins -hierarchical {control.item_remainder_q*/D}]
worst rice [get_pins -hierarchical {control.rice_q*/D}]
report_tns
report_wns
