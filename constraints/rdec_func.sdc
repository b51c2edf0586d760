# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]

# The AXI clock gate is found from axi_clk_en, which reaches its enable through two registers.
set axi_enable_first [get_cells -of_objects [get_fanout -from [get_ports axi_clk_en] -flat -endpoints_only]]
set axi_enable_second [get_cells -of_objects [get_fanout -from [get_pins -of_objects $axi_enable_first -filter "direction == output"] -flat -endpoints_only]]
set axi_clock_gate [get_cells -of_objects [get_fanout -from [get_pins -of_objects $axi_enable_second -filter "direction == output"] -flat -endpoints_only] -filter "ref_name =~ ICG*"]
if {[llength $axi_clock_gate] != 1} {
    error "rdec_func.sdc: expected one AXI clock gate behind axi_clk_en, found [llength $axi_clock_gate]"
}
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $axi_clock_gate -filter "direction == output"]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode keeps the scan multiplexers on their data inputs.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

set_load 4 [all_outputs]
set_load 3 [get_ports prs_* -filter "direction == output"]
set_load 8 [get_ports xfm_* -filter "direction == output"]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The macros have only a typical view, so they take twice the derate of the cells.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]

# parser, west
set_input_delay {*}$core_edge -max 440 [get_ports prs_* -filter "direction == input"]
set_input_delay {*}$core_edge -min 0 [get_ports prs_* -filter "direction == input"]
set_output_delay {*}$core_edge -max 440 [get_ports prs_* -filter "direction == output"]
set_output_delay {*}$core_edge -min 0 [get_ports prs_* -filter "direction == output"]

# transform, east
set_input_delay {*}$core_edge -max 560 [get_ports xfm_* -filter "direction == input"]
set_input_delay {*}$core_edge -min 0 [get_ports xfm_* -filter "direction == input"]
set_output_delay {*}$core_edge -max 560 [get_ports xfm_* -filter "direction == output"]
set_output_delay {*}$core_edge -min 0 [get_ports xfm_* -filter "direction == output"]

# reconstruction, south
set_input_delay {*}$core_edge -max 500 [get_ports rec_* -filter "direction == input"]
set_input_delay {*}$core_edge -min 0 [get_ports rec_* -filter "direction == input"]
set_output_delay {*}$core_edge -max 500 [get_ports rec_* -filter "direction == output"]
set_output_delay {*}$core_edge -min 0 [get_ports rec_* -filter "direction == output"]

# registers, north
set axi_inputs [get_ports axi_* -filter "direction == input && name != axi_clk_en"]
set_input_delay {*}$axi_edge -max 890 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 890 [get_ports axi_* -filter "direction == output"]
set_output_delay {*}$axi_edge -min 0 [get_ports axi_* -filter "direction == output"]

# The AXI phase input is sampled by clk, not by the clock it gates.
set_input_delay {*}$core_edge -max 890 [get_ports axi_clk_en]
set_input_delay {*}$core_edge -min 0 [get_ports axi_clk_en]

# scan ports, idle in this mode but timed through the scan inputs of the flip-flops
set_input_delay {*}$core_edge -max 555 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 555 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# ASYNCHRONOUS RESET
# rst_n enters a two-flop synchronizer without asynchronous clear, so any arrival is resolved there.
# The zero input delay only gives the port a clock; the path is bounded to one period instead.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n]
# The synchronizer's first stage may sample rst_n in any phase, so its hold check carries no meaning.
set_false_path -hold -from [get_ports rst_n]

# axi_aresetn enters its own two-flop synchronizer on axi_clk, also without asynchronous clear.
# It keeps the AXI input delay above and is bounded to one AXI period, so 1,332 ps are left
# inside the block as for any AXI input. The first stage may sample it in any phase, so, as for
# rst_n, its hold check carries no meaning.
set_max_delay -ignore_clock_latency 2222 -from [get_ports axi_aresetn]
set_false_path -hold -from [get_ports axi_aresetn]
