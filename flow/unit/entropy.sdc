# CLOCK
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# DERATES
# The macros have a typical view only, so they take 10% instead of 5%.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set typical_only [get_lib_cells {*/fakeregfile_64x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# PARSER
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_input_delay -max 440 -clock clk [get_ports prs_* -filter "direction == input"]
set_output_delay -max 440 -clock clk [get_ports prs_* -filter "direction == output"]
set_load 3 [get_ports prs_* -filter "direction == output"]

# DEQUANTIZATION, EVENTS AND RESET
# Both neighbours sit inside the block, so 300 ps is assumed on their side.
set_input_delay -max 300 -clock clk [get_ports {dq_ready rst}]
set_output_delay -max 300 -clock clk [get_ports {dq_* evt_* busy} -filter "direction == output"]
set_load 4 [get_ports {dq_* evt_* busy} -filter "direction == output"]

# HOLD
set_input_delay -min 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay -min 0 -clock clk [all_outputs]
