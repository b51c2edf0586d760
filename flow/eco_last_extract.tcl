source $::env(RDEC_ROOT)/flow/setup.tcl

# WIRES AFTER THE ECO
# The ECO stage times its swaps on wires extracted before it, and its slew buffers and the
# routing after them move wires that no later session reads. In run 29 that left one input path
# (axi_clk_en into axi_phase_pin) at -2.5 ps at SS on the final wires, where the ECO had read it
# above +2.6 ps. The wires of the ECO's result are extracted here for the last setup session;
# the database is copied first, since the extraction rewrites the wires it reads.
open_stage $flow_build/5_eco.odb -block
write_db $flow_build/5_eco_last_input.odb
define_process_corner -ext_model_index 0 SS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/eco_last_SS.spef
