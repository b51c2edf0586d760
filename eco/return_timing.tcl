source $::env(RDEC_ROOT)/flow/setup.tcl
source $::env(RDEC_ROOT)/flow/mode_timing.tcl
source $::env(RDEC_ROOT)/eco/return_common.tcl

# SETUP AT SS ON EXTRACTED WIRES
# Run on the start database and on the ECO's (ECO_TIMING_ODB, ECO_TIMING_TAG). The session never
# writes its database, since extraction rewrites the wires that it reads.
set tag $::env(ECO_TIMING_TAG)
open_stage $::env(ECO_TIMING_ODB) -corners {SS} -block -db
define_process_corner -ext_model_index 0 SS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/eco_$tag.spef
read_spef $flow_build/eco_$tag.spef
read_mode_sdc func

# The worst path through a net is the slack at its driver.
proc net_slack {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms] == 0} { return "" }
        set value [get_property [get_ports [[lindex $bterms 0] getName]] slack_max]
    } else {
        set value [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
    }
    return [expr {[string is double -strict $value] ? $value : ""}]
}

set report [open $flow_build/eco_timing_$tag.txt w]
puts $report [format "worst_setup_ps %.3f" [worst_slack -max]]
puts $report [format "total_negative_ps %.3f" [total_negative_slack -max]]
foreach name [read_list $flow_build/eco_nets.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts $report [format "net %-48s new" $name]
        continue
    }
    set slack [net_slack $net]
    puts $report [format "net %-48s %s" $name [expr {$slack eq "" ? "untimed" : [format %.1f $slack]}]]
}
foreach endpoint [read_list $flow_build/eco_endpoints.txt] {
    set pin [get_pins -quiet $endpoint]
    if {[llength $pin] == 1} {
        puts $report [format "endpoint %-48s %.1f" $endpoint [get_property $pin slack_max]]
    }
}
close $report
puts "eco: $tag, worst setup at SS [format %.3f [worst_slack -max]] ps"
