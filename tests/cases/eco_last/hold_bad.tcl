source $::env(RDEC_ROOT)/flow/setup.tcl
open_stage $flow_build/5_eco_last_input.odb -block -db
foreach name {hold15698 hold13466 hold13467} {
    set inst [$block findInst $name]
    set master [$db findMaster [string map {_ASAP7_75t_R _ASAP7_75t_SL} [[$inst getMaster] getName]]]
    puts "bad case: $name to [$master getName]"
    $inst swapMaster $master
}
write_db $flow_build/5_eco_last_setup.odb
