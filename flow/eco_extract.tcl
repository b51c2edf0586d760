source $::env(RDEC_ROOT)/flow/setup.tcl

open_stage $flow_build/5_route.odb -block

# NET NAMES
# A net named like an instance confuses the SPEF reader, which then drops the net's nodes.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "eco: $renamed nets renamed"

# The tree's delay buffers ahead of a clock gate are named from the gate's escaped name, so a gate
# inside a generate loop leaves backslashes in the buffer and its net (dequant_gate\_2\__stage_gate),
# and the SPEF reader stops on them (STA-1670). They are dropped here, ahead of every reader.
set unescaped 0
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string match {*_delay_*} $name] && [string first "\\" $name] >= 0} {
        $object rename [string map {"\\" ""} $name]
        incr unescaped
    }
}
puts "eco: backslashes dropped from $unescaped delay buffer and net names"

write_db $flow_build/5_eco_input.odb

# ROUTED PARASITICS
# The extraction rewrites the wires it reads (it dropped about 144,000 of the router's patches in
# run 08), so this session writes its database before extracting and never after.
define_process_corner -ext_model_index 0 SS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/eco_SS.spef
