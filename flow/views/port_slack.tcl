set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)

# FLAT RUN OR TIMING VIEW
if {$::env(VIEWS_SOURCE) eq "flat"} {
    source $::env(RDEC_ROOT)/flow/setup.tcl
    open_stage $::env(VIEWS_ODB) -corners [list $corner] -no_wire_rc
    read_spef $::env(VIEWS_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)

    # REFERENCE ARRIVALS
    # The wrapper SDC adds these to the budgets in place of the registers they count from.
    set reference [open $::env(VIEWS_REFERENCE) w]
    foreach {edge clock} {core clk axi axi_clk} {
        set words [at_mean_arrival $clock]
        if {[lindex $words end-1] ne "-reference_pin"} {
            error "port_slack: $clock has no reference register, is the tree built?"
        }
        set vertex [lindex [[lindex $words end] vertices] 0]
        foreach {side label} {max late min early} {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
            puts $reference [format "set ::reference_arrival(%s,%s) %.4f" $edge $label [sta::time_sta_ui [$path arrival]]]
        }
    }
    close $reference
} else {
    read_liberty $::env(VIEWS_LIB)
    read_verilog $::env(VIEWS_WRAPPER)
    link_design rdec_wrapper
    source $::env(VIEWS_REFERENCE)
    # The view's arcs hold the insertion delay, which an ideal clock would take out again.
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
}

# SLACK BY PORT
# The worst path end from each input and to each output. A port held by case analysis, left
# unconnected or tied has none and is written as "none". The flat run also gives the slack
# without clock reconvergence pessimism removal, which a timing view can't hold for budgets
# that count from a register inside the block.
proc slack {port side} {
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set worst none
    foreach end [find_timing_paths $direction $port -path_delay $side -group_path_count 1] {
        set value [sta::time_sta_ui [$end slack]]
        if {$worst eq "none" || $value < $worst} { set worst $value }
    }
    if {$worst eq "none"} { return none }
    return [format %.4f $worst]
}

set ports [lsort [lmap port [concat [all_inputs -no_clocks] [all_outputs]] { get_full_name $port }]]
set result {}
foreach name $ports {
    set port [get_ports $name]
    dict set result $name [list [get_property $port direction] [slack $port max] [slack $port min]]
}
set columns "port,direction,setup,hold"
if {$::env(VIEWS_SOURCE) eq "flat"} {
    set ::sta_crpr_enabled 0
    foreach name $ports {
        set port [get_ports $name]
        dict lappend result $name [slack $port max] [slack $port min]
    }
    set ::sta_crpr_enabled 1
    append columns ",setup_without_crpr,hold_without_crpr"
}

set table [open $out w]
puts $table $columns
dict for {name values} $result { puts $table [join [concat [list $name] $values] ,] }
close $table
puts "port_slack: [dict size $result] ports from the $::env(VIEWS_SOURCE) run at $corner"
