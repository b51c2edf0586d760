read_db $::env(CHECKS_ODB)
write_verilog $::env(CHECKS_NETLIST)
